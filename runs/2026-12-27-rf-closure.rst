Closure of the register-file levels (release 1.7)
=================================================

The register-file levels were built in release 1.5's order (``make rf``,
``mk/rf.mk``): a first partition without recovery and its views, a first
top on it, the partition's context from that top, a probe partition
recovered under the context and timed flat under the first top, margins
where an endpoint's flat slack spreads over the four instances, the final
partition with context and margins, recovered to its floor, and the final
top on it without recovery. Every figure below is the flow's own routed
report at SS (setup) and FF (hold) in the functional mode unless a line
says otherwise; the builds ran in the main build folder at commit e2c1dcd
and again in a clean checkout for the release.

Runs
----

=========================== ========== ========= ========= ======== ========== ==============
level                       setup SS   hold FF   hold      overflow router     note
                                                 buffers   at GR    violations
=========================== ========== ========= ========= ======== ========== ==============
first partition             +32.1 ps   +13.2 ps  1,263     1 track  0          no recovery
first top, block at east    +63.4 ps   +9.8 ps   1,838     0        0          trunk at x 83.8
first top, block centred    +59.9 ps   +14.0 ps  1,287     0        0          trunk at x 172.0
probe partition             +29.2 ps   +14.2 ps  1,214     0        0          recovered
final partition, first try  +31.9 ps   +15.0 ps  1,301     0        0          over the cap
final partition             +31.6 ps   +13.7 ps  1,080     0        0          layout hold file
final top                   +55.0 ps   +14.3 ps  1,326     0        0          no recovery
=========================== ========== ========= ========= ======== ========== ==============

The probe's flat timing under the first top gave nine register endpoints
whose slack spreads by 2 ps or more over the four instances (of 1,174 under
90 ps), the worst at 23.5 ps in ``u_part0`` (``u_inv.g_store[0].bin_scale[4]``);
their spread and a 10 ps guard became margins of the final partition's
constraints (``build/rf/feq_part_margins.sdc``), as in release 1.5.

Hold buffers of the partition
-----------------------------

The first final partition held 1,301 hold buffers against the cap of 1,300.
``scripts/hold_split.py`` put 597 of them into the register files' inputs,
559 of those into ``wdata_in``, against 394 into the SRAMs' and delay
register files' data pins of release 1.5 (1,113 in all). The register
files' clocks already come about 7 ps before the registers' at FF, since
their gates take their clock one stage higher in the tree
(``sram_clock_lift 1``).

================================================ ========= ========= =======
trial                                            at CTS    routed    wdata
================================================ ========= ========= =======
release settings (``sram_clock_lift 1``)         1,106     1,301     559
gates two stages up (``flow/rf/trial_lift2.tcl``) 955       1,376     480
5 ps less hold uncertainty at ``wclk`` (layout)  996       1,113     n/a
================================================ ========= ========= =======

Two stages up took 79 buffers off the write data but added 60 on scan
paths and 74 into flops' D, since the macros' earlier read clocks make
their read data come early too. The repairs pad every hold check 15 ps
beyond the 10 ps uncertainty, for the step to extracted wires and for what
the flat check loses at the partition's pins; the write ports' checks lie
inside the partition. ``constraints/feq_part_rf_layout.sdc`` therefore
gives the write ports' capture pins 5 ps of hold uncertainty in the layout
constraints alone, and the repairs stop 10 ps above sign-off's requirement
there. Sign-off keeps the full 10 ps. Timed with the sign-off constraints,
the trial's worst hold was +10.8 ps at ``u_coef.g_ram[3]`` ``wdata_in[20]``
(release 1.5's partition: +11.9 ps). The final partition holds 1,080: 122
on scan paths, 548 into flops' D and 404 into the register files
(``make check-hold-buffers-rf``). The partition's hand-off constraints are
its layout constraints and carry that line too; it touches no port.

Top: scan order and hold buffers
--------------------------------

Release 1.5's top stitched its chains by place. ``flow/rf/top_scan_stitch.tcl``
groups each band's flops by clock gate (``scan_order gate``), as the
partition's chains have been since release 1.5. On the first partition,
with the same floorplan and settings otherwise (``make rf-scan-place`` for
the order by place):

====================== ============ ============ ============ ======= =======
top                    scan (SI)    scan across  scan enable  D       macros
                                    gates        (SE)
====================== ============ ============ ============ ======= =======
order by place         391          284          8            677     456
order by clock gate    105          5            7            731     441
final top (by gate)    103          7            8            739     487
====================== ============ ============ ============ ======= =======

Totals: 1,535 by place, 1,287 by gate, 1,326 on the final partition. The
scan paths' pads (SI and SE) serve the shift mode, whose checks they are;
those into D and the macros serve the functional mode, where every such
path is also timed in shift. The order by gate took 279 of the 284 pads
between gated subtrees away; release 1.5's top had 368 of 447.

Setup floor and flat timing
---------------------------

Both levels keep 30 ps at SS: partition +31.6 ps, top +55.0 ps in the flow;
the flat check reads +31.6 ps at ``u_part0/u_rot.g_pol[0].u_multiply.s152_im_low[23]``,
the partition's own worst path, and hold +12.4 ps at FF at
``u_part0/u_coef.g_ram[2]`` ``wdata_in[12]`` (``make check-flat-timing-rf``).
Insertion delay is 391.6 ps at SS and skew 32.5 ps over 22,879 register and
macro clock pins (``make check-clock-rf``).

What was not run
----------------

No ECO stage was needed on either routed database: both closed with no
violation of setup, hold, slew, load or fanout and no router marker. The
partition's margins were not derived again from the final partition.
