Hold buffers of the gated partition (release 1.5)
=================================================

Release 1.4's gated partition needed 2,570 hold buffers against release
1.3's 1,097. The compact partition has less room for them, and its goal is
at most 1,300. ``scripts/hold_split.py`` reads a routed netlist, follows each
run of hold buffers (``hold<N>``) forward through the path's inverters and
buffers to the pin that is checked and back to the pin that launches it, and
counts the run under that endpoint and under how the clocks of its two ends
relate. ``make check-hold-buffers-compact`` runs it on both compact levels
and fails the partition above 1,300.

Release 1.4 split
-----------------

By mode, from the repair messages of the stage logs: the functional hold
repair inserted 2,515 (2,275 after the tree, 240 after global routing) and
the shift repair 55, all of these on ``SE`` pins. The scan inputs are padded
by the functional repair too, since the library's hold check at ``SI`` has
no condition on ``SE``.

By endpoint (``scripts/hold_split.py`` on the routed netlists):

=============== ========= ============ ================= =======
endpoint        same gate across gates launch not a flop total
=============== ========= ============ ================= =======
SI (scan path)  186       1,098        10                1,294
SE              0         0            55                55
D               7         7            499               513
SRAM input      157       414          124               695
other           0         0            13                13
total           350       1,519        701               2,570
=============== ========= ============ ================= =======

Release 1.3's partition had 252 on scan paths, 378 into D and 447 into
SRAMs (1,097). The scan chains of release 1.4 were stitched by place alone,
so 1,098 buffers padded shift paths from one gated subtree into another.
The SRAM inputs ask 50 ps of hold at every corner, against a flop's clock
to output of about 15 ps at FF. The tops: release 1.3 (``feq_top_eco2``)
1,595, release 1.4 1,901.

Measures
--------

The scan chains are ordered by clock gate within the placement
(``scan_order gate``): the flops are grouped by the gate behind their clock
pin, the groups follow the release's loop by their centre and each group is
taken in columns of 3 um, and the whole order is cut into the four chains.
A shift path then crosses between subtrees only at the end of a group (40
groups).

The gated subtrees were measured at both corners on release 1.4's routed
partition: their mean latencies lie within 189 to 200 ps at SS and 115 to
125 ps at FF, with the SRAMs' gates among the latest. Balancing the flops'
subtrees further at FF would not remove the SRAM pads, so the SRAMs' clock
gates take their clock one stage higher in the tree after it is built
(``sram_clock_lift 1``). The SRAMs' edge then comes about 9 ps earlier at
SS and 7 ps at FF than the flops' mean; the paths into an SRAM start at a
register and have setup to spare, and its read paths gain the same time.

Trials
------

Compact partition without recovery, the release's constraints
(``make compact-trial-part``):

=================================== ====== ===== ===== ===== ======= ======= ========
trial                               SI     D     SRAM  total setup   hold    skew SS
=================================== ====== ===== ===== ===== ======= ======= ========
scan by gate, CTS margin 15 ps      187    562   801   1,613 +44.1   +13.2   10.9
scan by gate, CTS margin 10 ps      141    598   757   1,506 +41.8   +12.9   n/a
and SRAM gates one stage higher     148    591   571   1,317 +44.4   +13.3   16.8
and two stages higher               207    744   255   1,217 +40.9   +13.4   28.7
=================================== ====== ===== ===== ===== ======= ======= ========

Setup and hold are the flow's at SS and FF; skew is the flops' spread at SS.
Two stages took the SRAM pads down to 255, but the tree's flops spread to
28.7 ps and the D pads rose to 744, so we kept one stage. The repair after
the tree keeps the release's 10 ps margin: at 15 ps it made more cells fast
before the hold repair.

Result
------

The clean-checkout build of c7681ea (``make compact``): the partition with
its context and margins, recovered, and the top on it.

================ ========= ============ ================= =======
feq_part_compact same gate across gates launch not a flop total
================ ========= ============ ================= =======
SI (scan path)   115       2            3                 120
SE               0         0            3                 3
D                7         14           510               531
SRAM input       127       243          76                446
other            0         0            13                13
total            249       259          605               1,113
================ ========= ============ ================= =======

By mode the functional repair inserted 1,110 (973 after the tree, 137
after global routing) and the shift repair 3. The D column holds the port
registers' inputs, which hold takes against a sharp edge (run record
"Margin and recovery of the compact levels"); they account for about 490
of its 531. The routed tree puts the flops between 135 and 163 ps at SS
and 90 and 106 ps at FF, and the SRAMs 9 ps (SS) and 7 ps (FF) before the
flops' mean.

=============== ============ ============ ============
level           release 1.3  release 1.4  release 1.5
=============== ============ ============ ============
partition       1,097        2,570        1,113
top             1,595        1,901        1,445
=============== ============ ============ ============

The partition meets the 1,300 with 187 to spare; the scan paths took 1,174
pads out and the SRAM clock gates about 250. The top's chains are still
stitched by place: 368 of its 447 scan-path pads cross between the
common-phase unit's gated bank and the ungated registers or the edge unit's
bank. The top has no cap, and ordering its chains by gate is left for a
later release.
