Top DRC: M4 landings over the SRAM supply bars
==============================================

The top's last whole sign-off left one DRC class open, listed then as a
fault of the command::

    OPEN  drc
        fail rule/M4.W.3: 2059 of 'M4 vertical width may not be an even integer
        multiple of its minimum width' at (129.01, 87.46) in feq_top, ...
        note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64

A draw with ``--seed 2`` on the same layout found 4,711 such markers, and no
other class.

Cause. Both 128x64 macros bring VDD and VSS as horizontal M4 bars 96 nm tall,
four times M4's 24 nm width. The partition's grid joins its M5 straps to the
bars with a generated via of two 216 x 24 nm cuts whose M4 landing is the
whole 216 x 96 nm crossing. Where the bar itself is drawn, the landing merges
with it. The command draws a black box's LEF pins in place of its missing
layout only for the macros that the level itself instantiates. The top holds
eight single-port SRAMs of its own, so ``fakeram7_128x64`` gets its pins
drawn, inside the partitions too. It holds no register file, so the register
files nested in the partition's GDS stay empty, and each landing over their
bars stands alone at an even multiple of the width. That is why only the
register files showed markers, and why the partition's own run passed.

Fix (commit fca66e5). After the grid is generated, ``flow/feq_part/pdn.tcl``
replaces every M4-M5 via whose landing is an even multiple of 48 nm tall by
one with the same cuts in the same places, each with its own M4 landing
24 nm tall and 11 nm longer than the cut at both ends, inside the bar. The
same cure serves both macros. Cut count, cut area and positions are
unchanged, so nothing of the grid's current is given up. The landings meet
M4.W.1 and M4.W.3, V4.M4.EN.1 (11 nm on two opposite sides), V4.M5.AUX.2
(the cut is as wide as the strap) and V4.AUX.1, and each lies inside its
bar. The router reported no violation on the 5,145 changed vias.

===================================== ================= =================
figure                                before            after
===================================== ================= =================
top drc, default draw (156 windows)   2,059 M4.W.3      0, PASS
top drc, ``--seed 2`` (156 windows)   4,711 M4.W.3      see DRC draws
partition drc (36 windows)            0                 0, PASS
partition static IR drop              0.303%            see final record
===================================== ================= =================

The top's run after the fix ended with the note that nothing fails under the
pending row, and the row was removed.
