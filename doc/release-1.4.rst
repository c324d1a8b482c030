Release 1.4
===========

Westbury-FEQ 1.4 is the 1,200 MHz grade with ECO 1 and ECO 2 in its RTL and
spare cells at both levels, built for lower power. The partition is
``feq_part_lp`` and the top ``feq_top_lp``. Function, cycle counts, ports,
registers and the ID (0x46455102) are those of release 1.3, and so are
outline, pins, pin order, partition placement, clocks, port budgets and
limits. Releases 1.0 to 1.3 stay as they are, and ``make signoff`` still
rebuilds them. The layouts and every figure below come from commit 09bc240,
built from a clean checkout, unless a line names a later commit.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_CHAINS=4`` rebuilt releases
1.0 to 1.3 and built both power levels, then ran the sign-off command on all
ten configurations and the own checks of every top, the four chains side by
side. The disk filled during the run, so ``feq_top_lp`` and
``feq_top_eco1`` ran again whole in the same checkout at f9da68f. The power
levels' verdicts, the whole runs and then the release runs::

    SIGNOFF PASS feq_part_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS feq_top_lp: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS feq_part_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_top_lp: 32 passed; not applicable: antenna, rebuilt

The run record "Release 1.4" in ``runs/`` has every verdict line and what
ran again.
The records "Power breakdown of release 1.3", "Clock gating of the power
copy", "Power recovery after routing", "Scan enable timed in shift", "Power
windows of release 1.4" and "Twin benches" have the work behind it.

What changed
------------

* Column reads: ``feq_inv`` drops a read of the column address that it read
  last, and any column write since then forces the read
  (``lp/lp_1_colread.patch``). Each column SRAM is read 256 times an update
  instead of 1,536, and the words at the inversion's operands are the same
  in every cycle as in release 1.3 (specification, Power recovery, Column
  read).
* Bin stores: each bin's store registers in ``feq_inv`` are declared in the
  bin's own block (``lp/lp_2_stores.patch``), so that no array is written
  on several clocks.
* Clock gating: every register bank of eight flops or more that loads under
  an enable is clocked through the project's gate wrapper with the bank's
  own load enable of release 1.3, open in reset where its flops have one,
  and opened by ``scan_en`` (``lp/lp_3_gating.patch``, 39 gates in a
  partition and 4 at the top). No unit is gated whole.
* Layout: recovery after routing gives setup slack above 24 ps to slower
  threshold voltages, and above 32 ps to smaller cells, with closure rounds
  at 22 ps (specification, Layout and power recovery).
* Scan enable: both levels' shift constraints time ``scan_en`` as an input
  (at the top on ``clk`` and ``apb_clk``), hold is repaired in shift, the
  shift views carry ``scan_en`` arcs, and the flat and view checks time
  them (integration notes, Switching between shift and capture).
* Checks: the column read bench (``make unit-lp``), the proofs of the gates
  and of the bin stores (``make lp-proof``), the gating report, the twin
  benches (``make twin``), the power windows and IR at 1.25 times the
  training window.

Figures
-------

==================================== ================ ================ ===============
figure                               feq_part_lp      feq_top_lp       goal
==================================== ================ ================ ===============
power, peak window (estimate)        28.30 mW         147.78 mW (die)  34.5 / 172.5 mW
power in release 1.3                 37.79 mW         185.78 mW (die)
setup slack, sign-off                +25.0 ps         +28.7 ps         20 ps
hold slack, sign-off                 +11.3 ps         +10.4 ps
static IR drop at peak               0.301%           0.939%           0.6% / 1.8%
flops behind a clock gate            65.4%            70.8%
SLVT share                           10.3%            7.7%
spare groups, share of cell area     45, 1.34%        47, 2.40%
mutants caught, all / control        29/30, 20/20     29/30, 15/20
line and branch coverage             99.9% / 99.6%    99.9% / 99.7%
==================================== ================ ================ ===============

The training pair's window draws 31.24 mW a partition and 159.69 mW on the
die, more than the peak window, and the whole workload 24.96 mW and 133.39
mW on average. Over both levels the own checks read: flat setup +14.5 ps at
SS and hold +10.2 ps at FF in both modes, ``scan_en`` hold in shift +190.8
ps into the partitions and +29.8 ps into the top, insertion delay 441.5 ps
and skew 34.4 ps at SS, static IR at 1.25 times the peak 1.45% VDD and 1.49%
VSS and at 1.25 times the training window 1.47% and 1.51% (limit 3%), SLVT
9.9%, utilization 53.4%, scan shift through all 21 chains with every gate
open, no control output unknown after reset, and a common-phase path of 24
cycles. The column read bench, the twin benches and the proofs of the gates
and of the bin stores pass. The breakdown by line against release 1.3 is in
the run record "Power breakdown of release 1.3".

Targets
~~~~~~~

Release 1.4 figures come from the run of commit 09bc240 in a clean checkout
("Release 1.4" in ``runs/``), the top's sign-off slack from its run again at
f9da68f after the first one lost its faults to a full disk. Sign-off figures
are the ``signoff`` command's. Own checks are the project's scripts (``make
own-checks``, ``check-scan``, ``check-xprop``, ``check-cpe-path`` and their
``-lp`` forms, run by ``make signoff``).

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
     - 27,966 (gated)
     - sign-off
   * - top's own cells at synthesis
     - about 15,000
     - 14,641
     - sign-off
   * - cells of all levels
     - about 127,000
     - 126,462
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
     - 0 changes at both levels (against release 1.3)
     - sign-off (frozen)
   * - partition setup / hold
     - 0 or more
     - +25.0 / +11.3 ps
     - sign-off
   * - top setup / hold
     - 0 or more
     - +28.7 / +10.4 ps
     - sign-off
   * - flat setup at SS / hold at FF, both modes
     - 0 or more
     - +14.5 / +10.2 ps (recovery's 20 ps floor missed, see Open items)
     - own check
   * - insertion delay from the corner pin
     - at most 600 ps
     - 441.5 ps at SS
     - own check
   * - skew over both levels
     - at most 100 ps
     - 34.4 ps at SS, 23.2 ps at TT
     - own check
   * - clock-pin slew at typical
     - 60 ps
     - within 60 ps at both levels (sign-off's clocks check)
     - sign-off (clocks); the own clock check prints it as a note
   * - SLVT share
     - at most 28%
     - 9.9%
     - own check
   * - partition utilization
     - 53%
     - 53.4% with spares
     - sign-off
   * - top channel width
     - at most 12 um
     - 10.8 um
     - own check
   * - static IR, partition, at peak
     - at most 0.6%
     - 0.301%
     - sign-off
   * - static IR, top, at peak
     - at most 1.8%
     - 0.939%
     - sign-off
   * - static IR, both levels, 1.25 x peak
     - at most 3%
     - 1.45% VDD, 1.49% VSS
     - own check
   * - power in the peak window
     - (estimate 220 to 370 mW)
     - 147.8 mW (partition 28.3 mW)
     - sign-off
   * - partition power in the peak window
     - at most 34.5 mW (release 1.4)
     - 28.3 mW
     - sign-off
   * - die power in the peak window
     - at most 172.5 mW (release 1.4)
     - 147.8 mW
     - sign-off
   * - power of the training window, whole workload
     - reported, no limit
     - 159.7 / 133.4 mW die, 31.2 / 25.0 mW partition
     - sign-off (power windows)
   * - static IR, 1.25 x the training window
     - at most 3%
     - 1.47% VDD, 1.51% VSS, run record "Release 1.4"
     - own check
   * - flops behind a clock gate
     - reported
     - 65.4% partition, 70.8% top (synthesis)
     - own check (gating report)
   * - column SRAM reads an update
     - reported
     - 256
     - column read bench
   * - common-phase path
     - at most 24 cycles
     - 24
     - own check
   * - line / branch coverage
     - 90%
     - 99.9% / 99.7%
     - sign-off
   * - mutants caught, top draw
     - 85%, 70%
     - 29 of 30, 15 of 20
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
     - 21 chains, gates open in shift
     - own check
   * - spare area, partition / top
     - 0.5% to 3% of standard cells
     - 1.34% (45 groups) / 2.40% (47 groups)
     - own check (inventory)
   * - farthest site from a spare group
     - at most 15 um
     - 12.15 um / 13.54 um
     - own check (inventory)
   * - spares near the ECO 2 logic
     - twice the patch by type
     - rule lapses (27 groups within 30 um hold twice the count)
     - own check (inventory)

Pictures
--------

Release 1.4's routed levels are ``doc/images/feq_part_lp_routed.png`` and
``doc/images/feq_top_lp_routed.png``, with maps of its clock gates over
both levels (``doc/images/feq_part_lp_gate_map.png`` and
``doc/images/feq_top_lp_gate_map.png``, ``make doc-images-1400``).

Views and hand-off
------------------

``make handoff-1400`` writes the hand-off in ``build/handoff_1400`` (98
files with the README) with release 1.3's files and checks, and the shift
views of both levels carry setup and hold arcs on ``scan_en``. The reports
add the recovery of each level (``reports/power/recover_*.rpt``), the
gating report of each level and the spare inventory. Its checks: views 60 of
60 (the ``scan_en`` arcs on both clocks among them), hand-off constraints 20
of 20, LEF 2 of 2, flat timing 12 of 12, clock 15 of 15, IR 4 of 4,
inventory 11 of 11.

Open items and what was not run
-------------------------------

* Laid out again from the repaired sources of c774d65 (run record "Malformed
  input: the delay line's start queue and the head copies"), ``feq_part_lp``
  gave SIGNOFF PASS, and ``feq_top_lp`` first failed sign-off's slew limit
  on 79 pins of the ``scan_en`` tree (up to 333.7 ps against 320 ps at SS),
  which no repair saw in functional mode. The post-route stage now repairs
  design rules under the shift constraints too (8cdee2e) and keeps the
  wires of cells that change threshold voltage alone (a917398), and the top
  then gave SIGNOFF PASS (31 passed; setup +26.0 ps, hold +11.8 ps), with
  its own checks, scan shift, x-propagation, common-phase path and the
  power and IR of the training window and the whole workload passing (run
  records "Scan enable slew and the compact partition's input view" and
  "Setup floor of the compact partition's inputs"). The figures above are
  those of the earlier layout.
* The flat check reads +14.5 ps setup at SS on one path of ``u_part1``
  (``u_inv`` multiplier carry row to its sum register), under the 20 ps at
  which recovery was to stop (design review, P5). Sign-off reads +25.0 ps
  and the flow +22.8 ps for the partition, and the same path reads +31.9 ps
  in ``u_part0`` with the same cells and parasitics. In ``u_part1`` a side
  input of one AO32 gate arrives later, from a path that starts at the top,
  and the timer carries that input's larger slew along the path. The run
  record "Release 1.4" gives the cause as far as it was found. The next
  build should keep the partition's recovery further from its target on
  paths that the top's arrivals reach, or judge it on flat timing.
* Sign-off's crossings check holds ``scan_en`` at 0 in every mode (its
  ``[[inserted]]`` table) and refuses an entry that names it, so the top has
  no crossing entry for the ``apb_clk`` flops that ``scan_en`` reaches. The
  shift constraints time them on ``scan_en``'s own ``apb_clk`` delay.
* DRC ran on the default draw of sampled windows only.
* Power and IR rest on typical-only SRAM views; glitch power is not counted.
* The released unit benches of ``feq_inv`` and of the front and back ends
  (``tests/unit/feq_inv``, ``back`` and ``front``) build the released RTL
  and did not run on the power copy. The ``feq_inv`` bench's memory model
  gives noise after a cycle without a read, and it has no pins for
  ``col_wr``. The column read bench and the twin benches cover the changed
  units. A filter that ignored writes but cleared its state at reset would
  give the same words in every legal stream (``tests/unit/lp/README.rst``).
  After the release they ran on the power copy (``make unit-power``,
  ``unit-power-held``, run record "Unit benches on the power copy"). Back
  and front pass, and the ``feq_inv`` bench does not build, since it lacks
  the column read's two new inputs. Behind the macros' output hold, which
  its own memory model lacks, it passes.
* As in release 1.3, a long symbol's beats past the 128th are not
  specified for training, a bank swap or the reorder's parity. Release 1.6
  drops them at the column stage.
* The gated partition needs 2,570 hold buffers against 1,097 in release
  1.3, since the gated subtrees differ by up to 19 ps at FF between banks
  that shift into each other. Their power is in the figures.
* Mutant survivors in the new logic (``col_held``'s reset, gate enables
  whose extra or missing loads no port shows) are listed with their reasons
  in the run record "Twin benches".
