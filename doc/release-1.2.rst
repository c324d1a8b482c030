Release 1.2
===========

Westbury-FEQ 1.2 is the 1,200 MHz speed grade of the block: the function of
release 1.1 (CONTROL included) with ``clk`` at 833.3 ps, on the release's
outline, partition placement, pins and pin order at both levels, for the
DSP's faster product. Release 1.1 stays as it is, and ``make signoff``
still rebuilds it byte for byte. The grade's sign-off names are
``feq_part_1200`` and ``feq_top_1200``; the modules, clocks, modes and port
prefixes are the release's. The layouts and every figure below come from
commit 3b70ca7, built from a clean checkout.

Sign-off
--------

``make signoff`` rebuilt release 1.0, built ECO 1 from it and the grade
from its own copy of the sources, ran the sign-off command on all five
configurations with ``--record``, and every own check on the three tops
(89.6 min at 8 threads)::

    SIGNOFF PASS feq_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS feq_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS feq_top_eco1: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS feq_part_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS feq_top_1200: 31 passed; not applicable: antenna, rebuilt, record

The release runs of the grade, the partition and then the top::

    SIGNOFF PASS feq_part_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_top_1200: 32 passed; not applicable: antenna, rebuilt

The run record is "Release 1.2" in ``runs/``, and "Grade 1,200 MHz
closure" has the grade's flow by stage.

What changed
------------

* Constraints: the grade's own files (``constraints/feq_*_1200_*.sdc``),
  with ``clk`` at 833.3 ps, the partition's crossings at 375 ps outside
  (45% of the period, as in the release), the scan ports' tenth of the
  period at 83.3 ps, and the reset and crossing bounds at one period. The
  stream ports keep 400 ps and 355 ps.
* Sources: the partition from the released RTL and the top from the ECO 1
  copy, both synthesized for 833.3 ps. No logic moved between register
  stages, so every latency in cycles is the release's.
* Layout: the release's flow scripts and settings, run on the grade's
  netlists in folders of their own. Synthesis for the shorter period and
  the release's repair at the clock tree and global route closed both
  levels.
* Bench: a patch after ECO 1's (``grade/g1200_1_bench.patch``) derives the
  STATUS lag and the end of the CONTROL sweep from the bench's period (132
  and 104 cycles at 833.3 ps, 125 and 98 at 888.9 ps). The ECO 1 bench
  patch gained a check of the settings handshake, which catches the
  ``set_pending`` mutant that survived release 1.1.
* Own checks and the hand-off take their constraints and power tables
  through make variables whose defaults are the release's, and the grade's
  configuration has a fault that runs its flat check on the release 1.1
  layouts, which must fail setup at 833.3 ps.

Figures
-------

====================================== ================== ==================
figure                                 feq_part_1200      feq_top_1200
====================================== ================== ==================
setup slack, worst mode and corner     +37.6 ps           +72.9 ps
hold slack                             +10.1 ps           +13.6 ps
static IR drop at peak                 0.224%             0.987%
power in the peak window (estimate)    37.5 mW            184.6 mW (die)
cells                                  32,235 placed      128,692 all levels
outline                                14,205.6 um2       74,447.2 um2
line and branch coverage               100% / 100%        100% / 100%
mutants caught                         29 of 30, 20 of 20 28 of 30, 18 of 20
DRC markers (default draw)             0                  0
====================================== ================== ==================

The slack and IR figures are those of the release runs. Over both levels the own checks read: flat setup +30.9 ps at SS and hold
+11.0 ps at FF (both modes), insertion delay 383.8 ps and skew 20.3 ps at
SS, SLVT 22.3% (22.7% in the partition, 19.8% in the top, ceiling 28%),
static IR at 1.25 times the grade's own peak 1.54% (VDD) and 1.39% (VSS)
against 3%, scan shift through all 21 chains, no control output unknown
after reset, and a common-phase path of 24 cycles. Each own check was seen
to fail on one bad input in the same run (the faults check, 10 of 10,
among them the grade's flat check on the release 1.1 layouts, which
reports -22.7 ps).

The frozen check of both grade levels kept ports, pins, pin order and
outline against the released partition and the ECO 1 top (4 of 4 items
each).

Targets
~~~~~~~

Release 1.2 figures come from the run of commit 3b70ca7 in a clean checkout
("Release 1.2" in ``runs/``), the sign-off slack and IR from its release
runs. Limits are the same for both grades apart from the clock. Sign-off
figures are the ``signoff`` command's. Own checks are the project's scripts
(``make own-checks``, ``check-scan``, ``check-xprop``, ``check-cpe-path``
and their ``-1200`` forms, run by ``make signoff``), and each is seen to
fail on one bad input in every whole run of ``feq_top_1200`` (its
``[[fault]]`` entries).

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
     - 28,563
     - sign-off
   * - top's own cells at synthesis
     - about 15,000
     - 14,483
     - sign-off
   * - cells of all levels
     - about 127,000
     - 128,692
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
     - +37.6 / +10.1 ps
     - sign-off
   * - top setup / hold
     - 0 or more
     - +72.9 / +13.6 ps
     - sign-off
   * - flat setup at SS / hold at FF, both modes
     - 0 or more
     - +30.9 / +11.0 ps
     - own check
   * - insertion delay from the corner pin
     - at most 600 ps
     - 383.8 ps at SS
     - own check
   * - skew over both levels
     - at most 100 ps
     - 20.3 ps at SS, 12.0 ps at TT
     - own check
   * - clock-pin slew at typical
     - 60 ps
     - 30.7 ps (partition), 28.8 ps (top)
     - sign-off (clocks); the own clock check prints it as a note
   * - SLVT share
     - at most 28%
     - 22.3%
     - own check
   * - partition utilization
     - 53%
     - 53.3%
     - sign-off
   * - top channel width
     - at most 12 um
     - 10.8 um
     - own check
   * - static IR, partition, at peak
     - at most 0.6%
     - 0.224%
     - sign-off
   * - static IR, top, at peak
     - at most 1.8%
     - 0.987%
     - sign-off
   * - static IR, both levels, 1.25 x peak
     - at most 3%
     - 1.54% VDD, 1.39% VSS
     - own check
   * - power in the peak window
     - (estimate 220 to 370 mW)
     - 184.6 mW
     - sign-off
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
     - 21 chains
     - own check

Pictures
--------

The grade's routed levels are ``doc/images/feq_top_1200_routed.png`` and
``doc/images/feq_part_1200_routed.png`` (``make doc-images-1200``).

Views and hand-off
------------------

``make handoff-1200`` writes the grade's hand-off in ``build/handoff_1200``
with the same files and checks as release 1.1's (2.0 min, 93 files). Each
level has its database, DEF, GDS (the top's merged with the partition's),
LEF clipped to the outline, netlist, SPEF at SS, TT and FF, Liberty views of
both modes at SS, TT and FF, and self-contained constraints of both modes.
Reports hold timing of both modes per level and flat, the view and
constraint comparisons, IR maps per rail at peak and 1.25 times peak, scan
chain order and the clock figures. Its checks: views against the routed
timing 48 of 48 (worst difference 0.79 ps, limit 2 ps), hand-off
constraints against the flow's slack 20 of 20 (every port within 0.1 ps),
LEF inside the outline 2 of 2, flat timing 8 of 8, clock 12 of 12, IR 4 of
4.

The files keep the release's names (``feq_top.lef``, ``feq_top_ss.lib``),
since the modules do, so a chip takes every view of a level from one grade.
The integration notes say how the grades differ for the chip.

Open items and what was not run
-------------------------------

* Laid out again from the repaired sources of c774d65 (run record "Malformed
  input: the delay line's start queue and the head copies"),
  ``feq_part_1200`` and ``feq_top_1200`` gave SIGNOFF PASS again. The
  figures above are those of the first sign-off.
* DRC ran on sampled windows (the default draw) at both grade levels; the
  rest of the die was not checked.
* The SRAMs have only a typical view, so every SRAM arc at SS and FF and
  every power and IR figure is an estimate. Activity comes from a
  simulation without cell delays.
* The planned layout steps for the grade (more SLVT on the critical
  stages, useful skew, multipliers and clock gates placed at their
  registers) were not tried, since the release's flow closed both levels
  without them; the partition keeps +30.9 ps at SS in the flow.
* The grade's partition had 2 tracks of global-route overflow at its east
  pins after repair (0 in the release); the detailed router left no
  violation.
* Counts in ``clk`` cycles at 833.3 ps drop an excess under 0.01 cycle that
  comes from giving the period to 0.1 ps, so they are those of 1.2 GHz
  (specification, Figures that follow the period).
* The views carry no arc on ``scan_en``, and the hand-off constraints were
  read only by the layout tool's timer, as in release 1.1.
* The shift constraints hold ``scan_en`` at 1, so neither the layout nor
  sign-off times its own paths in shift, and no stage repairs hold on them.
  ``make scan-en-free`` times the top flat in shift with ``scan_en`` free
  (release 1.4's shift constraints). On the layouts built at c774d65 the
  grade's top holds by 33.9 ps at FF into the top and 131.4 ps into the
  partitions. That check is the project's own and is not part of sign-off.
* HOLD set just after a training pair holds a phasor without meaning, as in
  release 1.1. The interface specification states the hazard, and release
  1.3 removes it with ECO 2.
