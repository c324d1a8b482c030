Release 1.3
===========

Westbury-FEQ 1.3 is the 1,200 MHz grade with spare cells at both levels and
ECO 2, the phasor meaning rule, made on the top in metal alone. The
partition is ``feq_part_spares``, the grade's partition with 45 spare
groups. The top is ``feq_top_eco2``, the spares top ``feq_top_spares`` with
the fix placed on 66 of its 624 spare cells and only the changed nets routed
again. Outline, pins, pin order, partition placement, clocks, modes, port
budgets and limits are those of release 1.2. Releases 1.0, 1.1 and 1.2 stay
as they are, and ``make signoff`` still rebuilds them. The layouts and every
figure below come from commit 75eed35, built from a clean checkout.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CHAINS=3`` rebuilt releases
1.0 to 1.2, built the spares base and ECO 2, ran the sign-off command on all
eight configurations and every own check on the five tops, the release,
grade and release 1.3 chains side by side (92.9 min after 6.3 min of
builds)::

    SIGNOFF PASS feq_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS feq_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS feq_top_eco1: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS feq_part_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS feq_top_1200: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS feq_part_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS feq_top_spares: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS feq_top_eco2: 31 passed; not applicable: antenna, rebuilt, record

The release runs, the partition and then the ECO top::

    SIGNOFF PASS feq_part_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_top_eco2: 32 passed; not applicable: antenna, rebuilt

The run record is "Release 1.3" in ``runs/``. "Spare cells: the base of
release 1.3", "ECO 2: model and bench" and "ECO 2: the metal-only fix on the
spares base" have the work behind it.

What changed
------------

* Function: under CPE_HOLD alone the stage 21 phasor register keeps only a
  phasor with meaning, one loaded from a well-formed data symbol, under
  CPE_BYPASS or by ``rst_n``. While it holds a training or long symbol's
  phasor, the next well-formed data symbol's own phasor is loaded and then
  held. ID reads 0x46455102. The interface specification (Phasor meaning)
  gives the rule, the class of each load and the outcome of a HOLD write in
  every cycle around a load; releases 1.1 and 1.2 keep their text, marked.
* RTL: ``eco/eco2_1_rtl.patch`` adds a 7-bit beat count at the column
  stage, the class of the current symbol and of the load under way, and the
  meaning mark, 10 flops in ``feq_cpe``. The partitions do not change. The
  ECO 2 copy synthesized at 833.3 ps adds 10 flops and 43 gates of their
  own.
* Model and benches: ``eco/eco2_2_model.patch`` and
  ``eco/eco2_3_bench.patch``, written from the interface specification. The
  top bench has a new run, ``hold``, which sweeps HOLD around a training
  pair's loads, long symbols' loads, cut symbols and resets, and checks
  every held phasor against the rule. It fails on the release 1.2 copy (165
  of 495 points) and passes on the ECO 2 copy. The unit bench ``tb_cpe``
  sets HOLD in every cycle from 20 before to 20 after each load (2,558
  points).
* Spares: a flow setting (``SPARES``, default none) places groups of two
  NAND2, two NOR2, two INV, a BUF, an AOI22, an OAI22, an XOR2, a scan flop
  and two tie cells after global placement and before the scan stitch, at
  both levels, and every later stage checks that none was removed or
  resized (specification, Spare cells).
* ECO 2 layout: a hand-made patch of 10 flops and 56 gates of spare types
  at the nets that the 64 phasor bits share (``eco/eco2_4_layout.txt``),
  placed on free spares by ``flow/feq_top/eco2_spares.tcl``, proved equal
  to the ECO 2 synthesis before routing, and routed with every other net
  held. No cell was added, removed, moved or resized.

Figures
-------

====================================== ================== ==================
figure                                 feq_part_spares    feq_top_eco2
====================================== ================== ==================
setup slack, worst mode and corner     +36.5 ps           +77.4 ps
hold slack                             +11.2 ps           +13.2 ps
static IR drop at peak                 0.295%             0.876%
power in the peak window (estimate)    37.8 mW            185.8 mW (die)
cells                                  32,764 placed      19,736 placed
spare groups, share of cell area       45, 1.33%          48, 2.41%
farthest site from a group             12.16 um           13.54 um
spare cells used / free                0 / 585            66 / 558
cells added, removed, moved, resized   n/a                0, 0, 0, 0
nets routed again (at most 200)        n/a                94
layers changed against the base        n/a                M1 to M6, V1 to V5
line and branch coverage               100% / 100%        100% / 100%
mutants caught                         29 of 30, 20 of 20 28 of 30, 18 of 20
DRC markers (default draw)             0                  0
====================================== ================== ==================

Over both levels the own checks of the ECO top read: flat setup +30.0 ps at
SS and hold +12.3 ps at FF (both modes), insertion delay 400.1 ps and skew
32.8 ps at SS, SLVT 19.5% (19.4% in the partition, 20.3% in the top,
ceiling 28%), static IR at 1.25 times its own peak 1.43% on each rail
against 3%, utilization 53.7% with spares and 53.2% without against 53%,
scan shift through all 21 chains with the used spare flops in them, no
control output unknown after reset, and a common-phase path of 24 cycles.
Each own check was seen to fail on one bad input in the same run (faults,
10 of 10), the spare inventory's on a base with one group removed. The
frozen checks held ports, pins, pin order and outline of both spares
levels against the released partition and the ECO 1 top, and the ECO top's
ports, pins, pin order, outline, base layers, M7 to M9 and V6 to V9
against the spares top (12 of 12 items).

Targets
~~~~~~~

Release 1.3 figures come from the run of commit 75eed35 in a clean checkout
("Release 1.3" in ``runs/``), the top's being those of the ECO top
``feq_top_eco2`` unless the base ``feq_top_spares`` is named, and the
sign-off slack and IR from its release runs. Sign-off figures are the
``signoff`` command's. Own checks are the project's scripts (``make
own-checks``, ``check-scan``, ``check-xprop``, ``check-cpe-path`` and their
``-spares`` and ``-eco2`` forms, run by ``make signoff``).

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - target
     - limit
     - figure
     - source
   * - clk period
     - 833.3 ps
     - 833.3 ps
     - constraints
   * - throughput
     - 128 cycles a symbol
     - 128
     - sign-off, bench workload
   * - channel update
     - at most 4,865 cycles
     - 2,561
     - sign-off, bench workload
   * - partition cells at first synthesis
     - about 28,000
     - 28,563 (the grade's)
     - sign-off
   * - top's own cells at synthesis
     - about 15,000
     - 14,483 base, 14,559 ECO 2 reference
     - sign-off
   * - cells of all levels
     - about 127,000
     - 128,768 (sign-off's count; spares not in it)
     - sign-off
   * - partition outline
     - at most 14,210 um2
     - 14,205.6 um2 (173.07 x 82.08 um)
     - sign-off
   * - die outline
     - at most 74,450 um2
     - 74,447.2 um2 (405.49 x 183.6 um)
     - sign-off
   * - pins, pin order, outline against release 1.1
     - unchanged
     - 0 changes at both levels
     - sign-off (frozen)
   * - partition setup / hold
     - 0 or more
     - +36.5 / +11.2 ps
     - sign-off
   * - top setup / hold
     - 0 or more
     - +77.4 / +13.2 ps (base +78.4 / +13.1)
     - sign-off
   * - flat setup at SS / hold at FF, both modes
     - 0 or more
     - +30.0 / +12.3 ps
     - own check
   * - insertion delay from the corner pin
     - at most 600 ps
     - 400.1 ps at SS (base 399.7)
     - own check
   * - skew over both levels
     - at most 100 ps
     - 32.8 ps at SS, 16.6 ps at TT
     - own check
   * - clock-pin slew at typical
     - 60 ps
     - 26.2 ps (partition), 27.6 ps (top)
     - sign-off (clocks); the own clock check prints it as a note
   * - SLVT share
     - at most 28%
     - 19.5%
     - own check
   * - partition utilization
     - 53%
     - 53.7% with spares, 53.2% without
     - sign-off
   * - top channel width
     - at most 12 um
     - 10.8 um
     - own check
   * - static IR, partition, at peak
     - at most 0.6%
     - 0.295%
     - sign-off
   * - static IR, top, at peak
     - at most 1.8%
     - 0.876%
     - sign-off
   * - static IR, both levels, 1.25 x peak
     - at most 3%
     - 1.43% VDD, 1.43% VSS
     - own check
   * - power in the peak window
     - (estimate 220 to 370 mW)
     - 185.8 mW
     - sign-off
   * - column SRAM reads an update
     - reported
     - 1,536
     - column read bench
   * - common-phase path
     - at most 24 cycles
     - 24
     - own check
   * - line / branch coverage
     - 90%
     - 100% / 100%
     - sign-off
   * - mutants caught, top draw
     - 85%, 70%
     - 28 of 30, 18 of 20
     - sign-off
   * - mutants caught, partition draw
     - 85%, 70%
     - 29 of 30, 20 of 20
     - sign-off
   * - router markers, both levels
     - 0
     - 0 / 0
     - flow
   * - DRC, both levels
     - no marker
     - 0 in the default draw
     - sign-off, "DRC beyond the default draw"
   * - scan shift, every chain
     - passes
     - 21 chains, spare flops in them
     - own check
   * - ECO cells added / removed / moved
     - 0 / 0 / 0
     - 0 / 0 / 0, 0 resized (limits 0)
     - sign-off (frozen)
   * - ECO nets routed again
     - at most 200
     - 94
     - sign-off (frozen)
   * - spare area, partition / top
     - 0.5% to 3% of standard cells
     - 1.33% (45 groups) / 2.41% (48 groups)
     - own check (inventory)
   * - farthest site from a spare group
     - at most 15 um
     - 12.16 um / 13.54 um
     - own check (inventory)
   * - spares near the ECO 2 logic
     - twice the patch by type
     - 29 groups within 30 um (20 flops and 28 INV needed)
     - own check (inventory)
   * - ECO 2 patch on spares
     - spare types only
     - 10 flops, 56 gates; 66 of 624 spares used
     - flow, "ECO 2 layout"
   * - layers changed by ECO 2
     - M1 to M6, V1 to V5 at most
     - M1 to M6, V1 to V5
     - sign-off (frozen), layer comparison

Pictures
--------

Release 1.3's routed levels are ``doc/images/feq_part_spares_routed.png``
and ``doc/images/feq_top_eco2_routed.png``, with the spare map of its top
below (``make doc-images-1300``).

.. figure:: images/feq_top_eco2_spare_map.png
   :alt: Spare map of the release 1.3 top: spare cells in blue, those that ECO 2 uses in red

   Spare map of the release 1.3 top, with the spare cells in blue and those
   that ECO 2 uses in red.

Views and hand-off
------------------

``make handoff-1300`` writes the release's hand-off in ``build/handoff_1300``
with the files and checks of release 1.2's (2.4 min, 98 files with the
README): for each level the database, DEF, GDS (the top's merged with the
partition's), LEF clipped to the outline, netlist, SPEF at SS, TT and FF,
Liberty views of both modes at SS, TT and FF, and self-contained
constraints of both modes, the partition from ``feq_part_spares`` and the
top from ``feq_top_eco2``. The reports hold timing of both modes per level
and flat, the view and constraint comparisons, IR maps per rail at peak and
1.25 times peak, scan chain order and the clock figures, and the ECO's own:
the changed layers (``reports/eco2/layers.rpt``), the used spares by
instance and function (``reports/eco2/spares_used.rpt``), the change list
(``reports/eco2/changes.rpt``), the route checks
(``reports/eco2/route_checks.rpt``) and the spare inventory of both levels
after the fix (``reports/spares/inventory.rpt``). Its checks: views against
the routed timing 48 of 48 (worst difference 1.22 ps, limit 2 ps), hand-off
constraints against the flow's slack 20 of 20, LEF inside the outline 2 of
2, flat timing 8 of 8, clock 12 of 12, IR 4 of 4, inventory 11 of 11.

The chip takes every view of both levels from release 1.3; the integration
notes say what it sees (Release 1.3: spare cells and ECO 2).

Open items and what was not run
-------------------------------

* Laid out again from the repaired sources of c774d65 (run record "Malformed
  input: the delay line's start queue and the head copies"),
  ``feq_part_spares`` and ``feq_top_spares`` gave SIGNOFF PASS again, and
  ECO 2 on the rebuilt spares top, whose patch feeds the valid flag through
  one inverter since a66ea33, gave SIGNOFF PASS. The figures above are those
  of the first sign-off.
* DRC ran on sampled windows (the default draw) at every level; the rest of
  the die was not checked.
* The SRAMs have only a typical view, so every SRAM arc at SS and FF and
  every power and IR figure is an estimate.
* The top bench's ``hold`` run sweeps every cycle within 8 cycles of each
  load and every 16th cycle between loads, so that all 12 runs stay within
  the bench's time; ``+sweep_stride=1`` gives every cycle (1,814 points,
  passed on the ECO 2 copy outside sign-off). The unit bench covers every
  cycle around each load.
* Sign-off's mutant draw placed no mutant in the logic that ECO 2 adds. A
  second draw (``--seed 2``) placed one there and caught it (29 of 30 and
  17 of 20, its survivors in the release's logic).
* A long symbol whose 129th beat comes more than 20 cycles after its 128th
  (a gap inside a symbol, outside the contract) counts as well-formed at its
  first load, as the interface specification states. Whether beats past
  the 128th count for the training control, a bank swap or the reorder's
  parity is not specified, and the benches keep long symbols away from
  training.
* The views carry no arc on ``scan_en``, and the hand-off constraints were
  read only by the layout tool's timer, as in releases 1.1 and 1.2.
* The shift constraints hold ``scan_en`` at 1, so neither the layout nor
  sign-off times its own paths in shift, and no stage repairs hold on them.
  Timed flat with ``scan_en`` free (``make scan-en-free``, release 1.4's
  shift constraints), both tops miss hold into ``spare_0_6_flop``, whose SE
  pin sits on the port's net: -64.6 ps (spares top) and -64.8 ps (ECO 2
  top) at SS, -42.8 ps at FF, on the layouts built at c774d65. Every
  other ``scan_en`` end holds by 196 ps or more. The miss is not repaired.
  Release 1.4 and later time ``scan_en`` in shift and repair it in the
  layout.
