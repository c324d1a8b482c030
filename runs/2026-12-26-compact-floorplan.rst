Floorplan of the compact outline (release 1.5)
==============================================

Release 1.5 puts release 1.4's content on a smaller outline at both levels.
The partition holds cells, taps and macros at 62% of its core instead of
53%, so release 1.4's 7,589 um2 needs about 12,240 um2, and the goal is
12,250 um2. The settings are ``flow/compact/feq_part.tcl`` and
``flow/compact/feq_top.tcl``; every other level keeps its own.

Outline
-------

The partition's height must be a multiple of 2.16 um, so that the channels
of the top stay at 10.8 um, and its width a whole number of sites. We kept
release 1.4's height.

======== ========= ============= ============== ===================================
height   sites     partition     die            remark
======== ========= ============= ============== ===================================
82.08    2,763     12,246.5 um2  65,702.7 um2   taken: inner edge and pins as in 1.4
79.92    2,838     12,247.9 um2  65,580.1 um2   inner edge 2.16 um shorter
84.24    2,692     12,245.8 um2  65,797.6 um2   over the die goal of 65,750 um2
======== ========= ============= ============== ===================================

At 82.08 um the coefficient stack (43.3 um) and the delay register file
(34.56 um) still share a column as in the release, the inner edge keeps its
length, and the release's pin pattern (405 signal pins on M4, grouped by the
data flow, ``flow/feq_part/pins.tcl``) fits unchanged. The die follows from
the partition's LEF in the release's arrangement: 357.858 x 183.6 um
(1.95:1), partitions two by two beside the central column, west partitions
R0 and east MY, south channel 6.48 um, west and east channels 10.8 um,
north margin 2.16 um. The column stays 59.454 um wide (the release's 59.184
um rounded to the 0.432 um grid). Its reorder blocks need about 55 um, and
the top's routed picture shows its rows full between the SRAM pairs, so we
did not narrow it.

Macros
------

The column SRAMs stay against the west edge, with the averaging and
inversion logic that reads them; the coefficient banks and the delay
register files face the channel that holds the bank select, the coefficient
register and the equalizer; the pilot, rotation, input and port registers
stand east of them at the pins. We placed the banks from the cell area that
each region held in release 1.4's routed partition (x bands of its DEF):

============================== ========== =================================
region                         cells      free rows at bank x = 71.5 um
============================== ========== =================================
west of the banks (0 to 84 um) 2,711 um2  4,865 um2 (55.7%)
between the banks              1,008 um2  as in release 1.4 (18.36 um channel)
east of the banks              1,143 um2  2,052 um2 (55.7%)
============================== ========== =================================

The first bank stands at 71.28 um (71.5 um on the 0.432 um grid), where the
west and east regions get the same density; the core's middle would have
put it at 74.52 um and left the east region at 49%. The pin keep-outs and
halos are the release's.

Placement target
----------------

The cells and taps fill 56.7% of the free rows (the core less the macros,
their halos and pin keep-outs), 55.8% with the hold buffers capped, against
46.2% in release 1.4, whose target of 0.60 stood 13 points above that. The
same headroom gives 0.70 (``placement_density``).

Grid on the first floorplan
---------------------------

The bumps stay on the 50 um checkerboard centred on the die, so the
compact die has 28 (7 x 4, 14 of each net) against release 1.4's 32. Before
any placement, ``make compact-grid-ir`` ran the grid-only analysis
(``scripts/grid_ir.tcl``) on both first floorplans (``5_pdn``) with release
1.4's training-window power, 159.7 mW for the die, the larger of its
windows, spread over the rows by area:

================================= ========= ========= =======
figure at 1.25 x 159.7 mW         VDD       VSS       limit
================================= ========= ========= =======
partition cells (inside + pins)   1.012%    1.067%    3%
top cells                         1.114%    1.169%    3%
inside a partition alone          0.096%    0.121%    0.75%
================================= ========= ========= =======

The grid carries the compact die with the release's straps, so the pin
pattern and the grid were fixed as they stand. The check's own verdict is
FAIL on the estimate by design (no workload power yet); the figures above
are its PASS lines. The worst top cell is a reorder SRAM of the column, as
in the release.

Global route
------------

We judged each partition build at global route before letting it route in
detail. The map ``doc/images/feq_part_compact_congestion.png``
(``make compact-congestion``, ``scripts/congestion_map.py``) counts the
router's wire runs in each 0.57 um gcell over the layer's tracks, worst
layer first and then M2 to M6; it leaves out blockages and straps, so it is
an estimate beside the router's own report.

* M6 carries every horizontal wire across the SRAM columns, where M2 to M4
  are blocked. Its fullest gcells lie in the channel between the banks at
  63 to 65 um, beside the upper register files, where the coefficient bits
  and the delayed data meet the equalizer. Ten of them reach the track
  count by this estimate (101%); the router's report has no overflow there.
* M3 fills to 95 to 107% in a few gcells of the channel between the
  coefficient banks and at the port strip's west edge beside the clock pin.
* With the release's reserves (M2 0.30, M4 0.25 of the tracks held back)
  the router ended with 2 to 5 tracks over the adjusted capacity on M6 at
  the port strip's west edge beside the ``cpe_phasor`` pins (x 138.5 um,
  y 49 to 54 um), where those pins' input buffers stand, all edges with free
  tracks left (GRT-9010). The detailed router then closed with no marker.

Trials on the reserve, each a partition to global route with the
constraints of the build at hand (``make compact-trial-part``):

======================================== ============== =============
trial                                    overflow       setup at GR
======================================== ============== =============
release reserves, target 0.70            2 to 5 tracks  +39.5 ps
banks 2.2 um further west (69.12 um)     2 tracks       +31.9 ps
placement target 0.66                    1 track        +42.4 ps
placement target 0.68, strip 12.96 um    3 tracks       +37.0 ps
port strip 12.96 um                      2 tracks       +38.4 ps
port strip 15.12 um                      1 track        +38.6 ps
100 congestion rounds                    5 tracks       +39.5 ps
M2 0.25 and M4 0.20 held back            none           +40.8 ps
======================================== ============== =============

The last closed the build at hand, but the next one padded every partition
input for hold against a sharp edge (run record "Margin and recovery of the
compact levels"), and the input buffers beside the ``cpe_phasor`` pins
brought 2 tracks back. With those pads:

======================================== ============== =============
trial                                    overflow       setup at GR
======================================== ============== =============
M2 0.25 and M4 0.20 held back            2 tracks       +38.1 ps
M2 0.20 and M4 0.15 held back            1 track        +39.0 ps
and placement target 0.68                1 track        +39.3 ps
M2 0.25, M4 0.20 and a 12.96 um strip    none           +39.5 ps
======================================== ============== =============

We took the last (``route_adjustments`` and ``port_strip_width`` in the
compact settings). The detailed router had closed every earlier build with
no marker, so the smaller reserve on the two horizontal layers costs it
nothing we could see. The wider strip gives the port registers and the
input buffers room along the pins. In the clean-checkout build the
partition routed globally with no overflow and in detail with no marker,
with setup +30.1 ps at SS after recovery.
