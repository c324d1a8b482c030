Floorplan of the register-file derivative (release 1.7)
=======================================================

Release 1.7 puts the kit's two-port register file (8.36 x 33.6 um) in place
of each of the 32 single-port SRAMs (16.72 x 21.6 um), six a partition and
eight at the top. We designed the floorplan of both levels again for the
new shape. The settings and stage scripts are in ``flow/rf/``. Every figure
below comes from the targets named, on the first floorplans and the first
routed levels (``make floorplan-rf``, ``make rf-first-part``,
``make rf-first-top``). The final build's figures are not in this record.

Free rows
---------

The architecture derives the partition's outline from the density of the
free rows, the core less the macros, their halos, the pin keep-outs and the
row pieces too short for a tap. ``scripts/free_rows.tcl`` measures them on a
floorplan at its taps stage, where the keep-outs still stand. We first
measured release 1.5's compact partition the same way, which reproduced the
plan's figure, and then the register-file partition with release 1.5's
keep-out and with the narrower one:

===================================== =========== =========== =================
partition and pin keep-out            blocked     free rows   1.5's cells fill
===================================== =========== =========== =================
release 1.5, 2.16 um                  948.4 um2   8,569.4 um2 55.5%
register files, 2.16 um               1,193.2 um2 8,407.2 um2 56.5%
register files, 1.62 um (taken)       1,047.4 um2 8,553.0 um2 55.6%
===================================== =========== =========== =================

"Blocked" is the halos, keep-outs and short rows. Release 1.5's routed cells
and taps are 4,621.6 um2 of cells, 62.9 um2 of spares and 69.3 um2 of taps,
4,753.8 um2 in all. With release 1.5's keep-out the register files' longer
pin edges blocked 245 um2 more than the SRAMs', above the plan's range of
1,025 to 1,075 um2, and the rows would have been a point fuller. The
register file's pins stand as densely along the edge as the SRAM's, and
release 1.5's congestion map showed no crowding at any pin edge, so the
strip narrows to 1.62 um (``pin_keepout`` in ``flow/rf/feq_part.tcl``),
which brings the density back to release 1.5's.

On the first routed partition, ``make check-free-rows`` reads its cells
over the first floorplan's free rows:

============================ ============= ================
figure                       with spares   without spares
============================ ============= ================
free-row density             55.7%         55.0%
utilization (with macros)    59.2%         58.7%
============================ ============= ================

Outline
-------

The height stays at 82.08 um, so the top's channels and the inner edge's pin
pattern stay as well, and the width is the most sites under the goal. The
column narrows by 3.78 um, since the reorder stacks are half as wide as
release 1.5's SRAM pairs. The partition's outline report (``make
floorplan-rf``) gives::

    core            144.342 x 82.080 um (304 rows, 2673 sites)
    macros          2247.2 um2

================================ ================================= =================================
figure                           release 1.5                       release 1.7
================================ ================================= =================================
partition                        149.202 x 82.08 um, 12,246.5 um2  144.342 x 82.08 um, 11,847.6 um2
partition goal                   12,250 um2                        11,850 um2
macros of a partition            2,728.7 um2                       2,247.2 um2
column between the partitions    59.454 um                         55.674 um
die                              357.858 x 183.6 um, 65,702.7 um2  344.358 x 183.6 um, 63,224 um2
die goal                         65,750 um2                        63,300 um2
channels (west and east, south)  10.8 um, 6.48 um                  10.8 um, 6.48 um
bumps                            7 x 4 = 28                        7 x 4 = 28 (14 VDD, 14 VSS)
================================ ================================= =================================

The top's grid stage printed::

    bumps: 7 x 4 from (22.179, 16.800), 14 VDD and 14 VSS

Partition macros
----------------

Each stack counts a register file as 125 rows, since 33.6 um is 124.4 rows,
so on the 2.16 um grid the upper macro stands 34.56 um above the lower one.
The column stack stands against the west edge about the middle, pins east
toward the averaging and the inversion. The coefficient banks stand against
the south edge, one stack a bank, pins facing each other across an 18.36 um
channel that holds the bank select, the coefficient register and the
equalizer. The delay stack stands at the north edge against the second
bank's halo, pins east toward the rotator and the port strip. The macro
stage's report (``reports/macros.rpt``)::

    u_avg.u_col_x.u_ram                  MY     0.000    6.480
    u_avg.u_col_y.u_ram                  MY     0.000   41.040
    u_coef.g_ram\[0\].u_sram.u_ram       MY    70.416    0.000
    u_coef.g_ram\[1\].u_sram.u_ram       MY    70.416   34.560
    u_coef.g_ram\[2\].u_sram.u_ram       R0    96.768    0.000
    u_coef.g_ram\[3\].u_sram.u_ram       R0    96.768   34.560
    u_delay.g_ram\[0\].u_sram.u_ram      MY   107.136   12.960
    u_delay.g_ram\[1\].u_sram.u_ram      MY   107.136   47.520

The delay stack's x is 107.136 um because the 0.432 um grid rounds the
2.16 um gap after the second bank down to 2.008 um. Each register file's 64
mask pins are held by two tie cells of its own, outside its keep-out.

Reorder blocks and the tree's trunk
-----------------------------------

At the top each reorder bank is a 2 x 2 block of register files, the west
stack at MY and the east stack at R0, with a lane between them that every
pin faces (8.64 um in the settings, 8.488 um once both stacks are on the
0.432 um grid). Bank 0 stands at y = 17.28 um and bank 1 at
y = 101.52 um. The tree's trunk runs up the column through the lane between
the stacks.

The block first stood against the column's east strip, which is where
release 1.5's wider block stood. That put the west stack across the
column's middle line, and the trunk went up at x = 83.8 um, over the west
partitions. With the block centred on the column, the lane lies on the
middle line and the trunk runs up it at x = 172.0 um:

=================================== ==================== ===============
reorder block                       trunk                hold buffers
=================================== ==================== ===============
against the east strip              x = 83.8 um          1,838
centred on the column (taken)       x = 172.0 um         1,287
=================================== ==================== ===============

Both counts are of the first top (``make rf-first-top``) with its chains
ordered by clock gate. We did not split them by mode or by the paths that
the buffers fix, and the count with release 1.5's order by place
(``make rf-scan-place``) is not in this record.

Pin access at the top
---------------------

The first top's router left 1,076 violations, all at the pin edges of the
east stacks (M4 shorts and spacing to the VSS bars). The register file's
signal pins end 0.024 um from its M4 supply bars, and its M4 obstruction
starts only 0.1 um in. Where the router came down on M5 onto a pin, its via
landing ran into the bar. We blocked M5 over each register file's pin
column, first from the macro stage on and then for the detailed route
alone (``flow/rf/top_detail_route.tcl``):

===================================== ============== =================================
M5 over the pin columns               violations     repairs at global route
===================================== ============== =================================
open                                  1,076          the first top's
blocked from the macro stage          not recorded   5,128 extra buffers in 4,915 nets
blocked for the detailed route only   0              no extra buffers
===================================== ============== =================================

Left in from the macro stage, the blockage counted as a block that the nets
over it must cross with sharp edges, and the repairs at global route
buffered them. The first top's stage reports now read::

    8 register-file pin columns blocked on M5
    router violations 0

Grid on the first floorplan
---------------------------

``make rf-grid-ir`` runs the grid-only analysis on both first floorplans
(``5_pdn``) with release 1.6's training window, 158.65 mW for the die, the
larger of its windows, spread over the rows by area. Each reorder register
file is held to the kit's view, one clock pin toggling every cycle at
1.345 pJ an edge, 3.23 mW. Release 1.5's figures were taken with 159.7 mW
and 3.0 mW a reorder SRAM:

================================= ================== ==================
figure at 1.25 x peak             release 1.5        release 1.7
                                  (VDD / VSS)        (VDD / VSS)
================================= ================== ==================
partition cells (inside + pins)   1.012% / 1.067%    0.955% / 0.990%
top cells                         1.114% / 1.169%    1.227% / 1.455%
inside a partition alone          0.096% / 0.121%    0.121% / 0.126%
================================= ================== ==================

Every figure is within the 3% limit, and the inside of a partition within
its 0.75% share at 1.25 times peak. The worst top cell is a reorder register
file of bank 1, as release 1.5's was a reorder SRAM. The check's own verdict
is FAIL on the estimate by design, since there is no workload power yet,
and the target passes on its four figures at 1.25 times the load::

    PASS ir VDD top cells at 1.25 x peak: 8.59 mV, 1.227 % (at u_reorder.g_bank\[1\].g_ram\[0\].u_sram.u_ram); limit 3 %
    PASS ir VSS top cells at 1.25 x peak: 10.18 mV, 1.455 % (at u_reorder.g_bank\[1\].g_ram\[1\].u_sram.u_ram); limit 3 %
    IR drop: 4 passed, 1 failed

The top's drop rose by 0.29 points on VSS. We did not separate the rise
into its causes (the narrower column, the four macros of a bank in one
block, and 3.23 mW against 3.0 mW a macro).

Global route
------------

Every build was judged at global route before its detailed route. The
final partition (commit e2c1dcd) routed globally with no overflow on any
layer (usage M2 17.0%, M3 32.3%, M4 32.5%, M5 18.5%, M6 23.1%) and in
detail with no marker. The map (``make rf-congestion``,
``doc/images/feq_part_rf_congestion.png``, the estimate of
``scripts/congestion_map.py`` without blockages and straps) puts the
fullest gcells on M6 over the delay stack, x 106.6 to 115.7 um and y 54.7
to 81.5 um, where the equalizer's output and the rotator's wires cross the
stack to the port strip and M2 to M4 are closed:

====== ================ ========== =========
layer  gcells at 90%+   over 100%  fullest
====== ================ ========== =========
M2     0                0          69.5%
M3     9                1          101.1%
M4     4                0          92.6%
M5     2                0          92.6%
M6     20               20         101.1%
====== ================ ========== =========

The router's own report names the same place (112.9 to 115.1 um, 69.5 to
71.8 um, 122% of what detailed routing can fill, 2.5% of the die above
100%) and left no overflow there. The pin edges show no crowding at the
narrower 1.62 um keep-outs: of the nine M3 and four M4 gcells at 90% or
more, nine stand at the port strip's west edge (x 123 to 132 um), one in
the middle of the coefficient channel, one above the second bank and two in
the outer half, none beside a pin edge. The first partition left one track over on one edge
at the same place, with a detailed route free of markers. The tops routed
with no overflow (usage 13.9%). The timing of the runs is in the run record
"Closure of the register-file levels (release 1.7)".

Not checked
-----------

* Every IR figure is the grid-only estimate, with the power spread by area
  and the macros' power from the kit's typical-only view. Sign-off's power
  and IR with the workload's activity are not part of this record.
* The 1.62 um keep-out rests on release 1.5's congestion map, not on a map
  of this partition.
* For the top with M5 blocked from the macro stage only the repairs at
  global route are recorded here.
