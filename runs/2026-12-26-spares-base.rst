Spare cells: the base of release 1.3
====================================

The 1,200 MHz grade is built again with spare groups in both levels
(``make spares``, folders ``build/feq_part_spares`` and
``build/feq_top_spares``), from the grade's sources, synthesis
(``build/synth_1200``) and constraints. The groups are placed by
``flow/common/spare_groups.tcl`` in the scan stitch, right after global
placement, and every later stage checks that none was removed or resized.

Cell types
----------

The script counts the logic cells of each level at global placement and
takes the threshold and drive that most of them have. Both levels give the
same choice.

========= ============= ============== ============ ======================
level     logic cells   RVT share      x1 share     flops become
========= ============= ============== ============ ======================
feq_part  25,253        50.3 %         72.6 %       SDFHx1_ASAP7_75t_R
feq_top   11,290        55.2 %         74.9 %       SDFHx1_ASAP7_75t_R
========= ============= ============== ============ ======================

A group is NAND2x1 (2), NOR2x1 (2), INVx1 (2), BUFx2, AOI22x1, OAI22x1,
XOR2x1, SDFHx1, TIELOx1 and TIEHIx1, all RVT, 1.43 um2. The kit has no
BUFx1, so the buffer is the nearest drive. NAND2 and AOI22 inputs sit on
the group's TIEHI net, all other inputs and the flop's D on its TIELO net.

Groups
------

=============================== ======================== ===========================
figure                          feq_part                 feq_top
=============================== ======================== ===========================
grid steps                      17.31 x 16.42 um         19.78 x 18.36 um (column)
groups                          45 (all on the grid)     48: 29 grid, 12 dense, 3 about
                                                         units, 4 to close gaps
flops on apb_clk                0                        2
spare area                      64.3 um2                 68.6 um2
share of standard cells         1.33 % of 4,823.2 um2    2.41 % of 2,840.2 um2
utilization with / without      53.7 % / 53.2 % (53 %)   rows 24.2 % / 23.6 %
farthest site from a group      12.16 um                 13.54 um
=============================== ======================== ===========================

The top's dense grid (half steps) lies within 10 um of the cells that ECO 2
changes (``u_cpe.phasor_[xy]_*``, ``u_top_in.part_valid``, ``part_sym``,
``part_train`` and ``u_apb.read_*``, 71 cells). Within 30 um of them stand
29 groups. The count check then took twice the final ECO 2 patch, type by
type, and passed on the same base::

    PASS changed logic feq_top: 29 groups within 30 um of 71 changed cells hold 58 nand2, 58 nor2,
    58 inv, 29 buf, 29 aoi22, 29 oai22, 29 xor2, 29 flop, 29 tielo, 29 tiehi (needed 20 flop,
    22 nand2, 22 nor2, 28 inv, 4 buf, 12 aoi22, 14 oai22, 10 xor2)

The binding types are the flops (20 of 29) and the inverters (28 of 58).
Before the patch was final the check asked for 24 flops and 24 XOR2, and
the first ripple-carry patch (51 gates) would have needed 20 flops, 12
NAND2, 24 NOR2, 32 INV, 10 AOI22, 14 OAI22 and 10 XOR2, which the grid also
held.

Chains
------

The spare flops join the chains of their clock through the existing
stitch, which keeps its balance.

========================= ===================== =====================
chains                    grade                 spares
========================= ===================== =====================
partition 0 to 3          1215 each             1226, 1226, 1226, 1227
top 16 to 19 (clk)        848, 718, 717, 849    860, 729, 728, 861
top 20 (apb_clk)          49                    51
========================= ===================== =====================

The scan shift simulation (``make check-scan-spares``) gave ``SCAN PASS 4
chains`` for the partition and ``SCAN PASS 21 chains`` for the top.

Scan enable slew in the partition
---------------------------------

The first routed partition failed sign-off's electrical check:

::

    fail slew/func/SS: 11 pins over; worst u_eq.s3_im[0][12]$_DFF_P_/SE
    0.3218 ns (at most 0.32)

The scan enable is under case analysis in both modes, so the flow's repairs
after the scan stitch see no slew on its tree. Timed on the flow's own
extraction with the case analysis lifted, the grade's worst SE pin reads
312.7 ps at SS, so the 45 spare SE pins were enough to take the spares base
over the limit. A slew margin on the stitch's repair did not
help (326 ps), because the routed wires, not the tree's shape, add the
slew. The partition's global route stage now repairs once more with the
case analysis lifted, in builds with spares only. The worst slew of the
routed partition, timed the same way, came to 243.1 ps (an SE pin), sign-off's
electrical check passed, and the releases' repair is unchanged.

Timing by stage
---------------

Functional mode, setup at SS and hold at FF in ps, from the flow's reports;
the grade's figures are those of its closure run.

================= =============== =============== =============== ===============
stage             partition       grade           top             grade
================= =============== =============== =============== ===============
clock tree        +22.2 / +15.0   +17.5 / +15.0   +24.4 / +15.0   +23.5 / +15.0
global route      +21.3 / +11.5   +24.4 / +13.0   +67.7 / +14.8   +64.7 / +15.0
routed, extracted +30.0 / +12.3   +30.9 / +11.0   +73.0 / +14.1   +67.3 / +13.6
================= =============== =============== =============== ===============

Shift mode, routed: partition +4,725.2 / +12.3 ps, top +4,469.0 / +14.1 ps.
The post-route ECO stage found nothing violated at either level, and the
detailed router left no marker. The flat check gave +30.0 ps setup at SS and
+12.3 ps hold at FF (grade +30.9 / +11.0), with insertion delay 399.7 ps
and skew 32.7 ps at SS.

Sign-off, in part
-----------------

``signoff run --only timing,frozen,structure,placement`` on both
configurations passed every check it ran: structure, frozen (ports, pins,
pin order and outline against the released partition and the ECO 1 top),
placement, parasitics, electrical, slack, corners, exceptions, clocks,
constrained and sdc. Sign-off's slack: partition +36.5 / +11.2 ps, top
+78.4 / +13.1 ps (release 1.2: +37.6 / +10.1 and +72.9 / +13.6).

Checks seen to fail
-------------------

* Stage check: a copy of the partition's scan stitch database with one
  spare removed and one swapped to LVT stopped the detailed placement
  stage with ``2 spare cells changed, such as spare_1_1_nand2_0 resized from
  NAND2x1_ASAP7_75t_R to NAND2x1_ASAP7_75t_L; spare_1_1_inv_1 removed``,
  and no database was written.
* Inventory fault ``spare_group_removed`` (the group nearest the die's
  middle, ``spare_10_3``)::

      FAIL cells feq_top: 47 groups, 598 of 611 recorded cells in place, 13 of 611 recorded cells missing, ...
      FAIL mix feq_top: ... 13 faults such as spare_10_3 lacks its nand2_0; ...

* With tighter settings given through FLOW_SETTINGS on the top's final
  database, the reach (limit 12 um), area (band 0.5 to 2 %) and changed
  logic (30 flops) lines each failed, and the partition copy of the stage
  check failed the cells and mix lines.

Release builds unchanged
------------------------

With the default ``SPARES=none``, the grade's partition and top
(DEF, netlist, database, SPEF and views) and the release 1.0 partition and
top and the ECO 1 top (DEF, netlist, database, SPEF) came out byte for byte
equal to the last release build. Their GDS files differ only in the date
fields of the library and structure records.

Not run
-------

Power and IR with the workload's tables (the own IR check ran on the
estimate and fails for want of them, as it must), equivalence, rtl,
gatesim, crossings, routing, antenna, DRC, LVS and the faults check; the
whole runs of both configurations are still to come.
