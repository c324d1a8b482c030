Grid-only IR drop on the first floorplans
=========================================

Before the partition's pins were fixed we checked the split of the IR budget
(0.6% inside a partition, 1.8% from the bumps to the partition pins and the
top's cells) on the grid alone. The partition was read from its first
floorplan (``5_pdn.odb``, 166.3 x 82.1 um, the flow's grid), and the top from
its first floorplan with an abstract of that partition. The top's floorplan
is 391.8 x 183.6 um with 32 bumps (8 x 4) on the 50 um checkerboard.

How it was run
--------------

``scripts/grid_ir.tcl`` runs OpenROAD's ``analyze_power_grid`` on the
floorplan. No logic is placed yet, so the script removes the unplaced cells
from its session, fills the rows with filler cells and gives every instance
its power with ``set_pdnsim_inst_power``:

* the eight reorder SRAMs 3.0 mW each (one clock pin toggling every cycle),
* the rest of the peak divided over the die by area: each partition its
  footprint's share, the top the remainder, spread over its rows,
* a partition, read alone, the share that the top's run gave it, spread over
  its rows and SRAMs.

The script runs in the layout tool with ``IR_LEVEL`` (``feq_part`` or
``feq_top``), ``IR_DB`` (the floorplan), ``IR_OUT``, ``IR_LIMIT_PCT`` (0.6 or
1.8), ``IR_PEAK_MW`` (default 370), ``IR_BLOCK_LEFS`` (the partition's LEF, at
the top) and ``IR_POWER_MW`` (the partition's share, which the top's run
reports).

The supply is 0.70 V (the typical corner, sign-off's power corner), the layer
values are the platform's, with 0.01 kohm/um for M8 and M9 as sign-off takes
them. The top is fed at its bumps: every node under each 16 um M9 landing.
The partition is fed at every node of its M6 supply pins. We used the upper
end of the expected peak, 370 mW, and the lower end, 220 mW.

Results
-------

=================================== ======== =========== ================ ================ =======
level and grid                      peak     level's mW  VDD worst        VSS worst        limit
=================================== ======== =========== ================ ================ =======
top, first grid (M7 at 5.4 um,      370 mW   370         11.74 mV 1.68%   14.19 mV 2.03%   1.8%
M8/M9 1.6 um straps) [1]_
top, final grid [1]_                370 mW   370         9.49 mV 1.36%    11.19 mV 1.60%   1.8%
top, as scripted                    370 mW   370         9.35 mV 1.34%    8.52 mV 1.22%    1.8%
top, as scripted                    220 mW   220         6.03 mV 0.86%    5.71 mV 0.82%    1.8%
partition, flow's grid              370 mW   68.39       3.26 mV 0.47%    4.08 mV 0.58%    0.6%
partition, flow's grid              220 mW   38.74       1.84 mV 0.26%    2.31 mV 0.33%    0.6%
partition, M5 at 2.7 um, M6 offset  370 mW   68.39       1.96 mV 0.28%    1.84 mV 0.26%    0.6%
2.5 um
=================================== ======== =========== ================ ================ =======

.. [1] On the first 143 um partition outline, where the die was 345 x 184 um.

At 370 mW the top's worst drops lie at the die's corners, in the rows of the
south channel and the north margin, which are farthest from a bump of their
net. The partitions' supply pins see 5.5 to 7.8 mV (at most 1.11%), so the
worst cell of a partition sees at most 1.69% with the flow's partition grid,
against 2.4% at peak for both levels together.

What followed
-------------

* The top's first grid missed 1.8% on VSS at 370 mW. M7 straps of 0.544 um
  every 2.7 um for each net (40% of M7) and M8 and M9 straps of 2 um, 1 um
  apart (67% of each layer), brought it to 1.60% on the same outline. The
  router's rule check then found ten M9 spacing faults beside the bump
  landings, where a strap of the landing's own net stood 0.58 um from it. The
  landing now takes in such a strap, and the check finds no fault in the grid.
* The partition's grid meets 0.6% at 370 mW by 0.02% only, at its north edge,
  where its last M6 strap of each net stands 5 um from the edge. M5 straps
  every 2.7 um, and the M6 straps moved 1.3 um north, halve the drop (0.28%).
  Its first version, before its SRAM grid was mended, dropped 1.12% beside
  the coefficient SRAMs, where rails had no via up.

Not checked
-----------

The power is an estimate spread by area, not the workload's, so local peaks
(the multipliers of the inversion unit, the equalizer) are not seen. The
SRAMs have a typical view only. Current density is not judged, and the drop
of M8 and M9 rests on sign-off's 0.01 kohm/um, which the kit does not give.
