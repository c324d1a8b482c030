ECO 2: the metal-only fix on the spares base
============================================

ECO 2 (release 1.3) is built as a metal-only change of ``feq_top_spares``:
``make eco2`` maps the hand-written patch ``eco/eco2_4_layout.txt`` onto
free spares of the routed base, proves the patched netlist against the
ECO 2 synthesis, routes only the changed nets with every other net held,
and then runs the release's final reports, GDS and views in
``build/feq_top_eco2``. From a clean ECO folder it took 3 min 20 s on 4
threads, of which the routing session took 7 s.

The patch
---------

The ECO 2 synthesis adds 10 registers and 43 gates of its own, in cell types
that the spare groups lack (AO32, OA211, AND5). We wrote the change by hand
in spare types at the nets that the 64 phasor bits share. The stage 21 load
term ``_18724_`` takes the new hold on its pin B2, ID bit 0 loses the
``read_id`` term and bit 1 gains it through one NAND2. Every released
per-bit cell is kept.

The first version had a ripple carry and a ripple decode of the last two
beats, 16 gates deep. On the first spares base (47 groups) it missed setup
at SS, and the AOI22 that drives the six upper count bits missed the slew
limit:

::

    spare_10_1_flop/QN -> ... 14 gates ... -> spare_8_3_flop/D
                            -535.7   slack (VIOLATED)
    spare_10_2_aoi22/Y      320.00  329.16   -9.16 (VIOLATED)

The groups stand about 10 um apart, so each x1 gate drove 5 to 11 fF and
took 70 to 110 ps at SS. We rewrote the carries and the decode as products
of the count bits taken in pairs (six gates at most from register to
register), and the mapping now shortens the patch nets by moves and swaps
after its nearest-first pass. Two spare buffers drive the two nets that
reach all six upper bits' OAI22 cells.

============================== ============ ============ ============
first spares base              gates        SS setup     slew faults
============================== ============ ============ ============
ripple, nearest first          51           -535.7 ps    7
paired products, nearest first 54           -22.1 ps     7
and moves (1,302 to 836 um)    54           +35.2 ps     6
and two buffers                56           +35.2 ps     0
============================== ============ ============ ============

+35.2 ps is that base's own worst path, outside the patch.

Result on the spares base
-------------------------

==================================== =================== ===================
figure                               feq_top_spares      feq_top_eco2
==================================== =================== ===================
cells of the top's own               19,736              19,736
spares used                          0 of 624            66 (10 flops, 14
                                                         INV, 11 NAND2, 11
                                                         NOR2, 7 OAI22, 6
                                                         AOI22, 5 XOR2, 2
                                                         BUF)
nets routed again                    n/a                 94 (88 with wire)
router violations, whole-die check   0                   0, wiring faults 0
SS setup / hold WNS (flow)           +73.0 / +34.3 ps    +73.6 / +34.8 ps
FF setup / hold WNS (flow)           +251.5 / +14.1 ps   +250.5 / +14.1 ps
slew, load, fanout faults            0                   0
worst patch path, SS setup           n/a                 +193.7 ps
worst patch path, FF hold            n/a                 +42.3 ps
==================================== =================== ===================

No hold or slew repair was needed, so no spare buffer or inverter was
spent on it. The 94 nets are the patch's 55 new ones, the 11 existing nets
that it reads or cuts, the 10 used spare flops' outputs and 18 tie nets
that its spares left.

Proofs
------

Every proof is the equivalence tool against ``build/synth_eco2/feq_top/feq_top.v``
with registers paired by name (the proof macro of ``tools/tools.mk``):

========================================================== ================
netlist                                                    verdict
========================================================== ================
patch as new cells on the grade's routed top               EQUIVALENT (0)
patch as new cells on the spares base                      EQUIVALENT (0)
patched spares base before routing (``12_eco2_patch.v``)   EQUIVALENT (0)
final netlist (``14_fill.v``)                              EQUIVALENT (0)
grade's routed top without the patch                       INCONCLUSIVE (2)
patch with one counter XOR input moved                     NOT-EQUIVALENT (1)
final netlist with the same XOR input moved                NOT-EQUIVALENT (1)
========================================================== ================

The unpatched top fails on ``apb_prdata[0]`` and ``[1]`` and leaves the 10
new registers without partners.

Sign-off and layers
-------------------

``signoff run signoff/feq_top_eco2.toml --only equiv,frozen,timing``
(``build/signoff_try/eco2``) gave SIGNOFF PARTIAL with all 10 checks passed:

::

    PASS  frozen       12 of 12 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 74 s
    figures: period_ns=0.8333 setup_slack_ns=0.077419 hold_slack_ns=0.013159

with cells added, removed, resized and moved all 0 and 94 nets rerouted.
The GDS comparison (``make eco2-layers``) finds M1 to M6 and V1 to V5
changed, the M1 part being the landing of the new V1 vias on cell pins
(0.11 um2 of XOR). V6 to V9, M7 to M9 and every base layer are unchanged,
and the only placements that differ are vias.

The scan shift simulation through every chain of the ECO top
(``make check-scan-eco2``), with the 10 used spare flops in their chains,
gave ``SCAN PASS 21 chains, 2710 cycles of shift``.

Whole sign-off
--------------

After the merge, ``make spares eco2`` rebuilt the base and the ECO in the
project's own build (the same DEF and netlist as above) and the whole
sign-off ran with ``--record``:

::

    PASS  frozen       12 of 12 items passed, 106 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       10 of 10 items passed, 101 s
    SIGNOFF PASS feq_top_eco2: 31 passed; not applicable: antenna, rebuilt, record

Its faults are those of the spares top on the ECO's databases (every own
check seen to fail once, the inventory's with a group removed). The own
checks on the ECO top (inventory, flat timing, clock, SLVT, layout, IR at
1.25 times its own peak, scan shift, four-state reset and the common-phase
path) passed; the inventory reads 66 spare cells used and 558 free at the
top, 585 free in the partition.

Not run
-------

DRC beyond the default draw of sampled windows.
