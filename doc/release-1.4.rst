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

* The flat check reads +14.5 ps setup at SS on one path of ``u_part1``,
  under the 20 ps at which recovery was to stop. Sign-off reads +25.0 ps
  and the flow +22.8 ps for the partition, and the same path reads +31.9 ps
  in ``u_part0``. The run record "Release 1.4" gives the cause as far as it
  was found.
* Sign-off's crossings check holds ``scan_en`` at 0 and refuses an entry
  that names it, so the top has no crossing entry for its ``apb_clk`` flops.
* DRC ran on the default draw of sampled windows only.
* Power and IR rest on typical-only SRAM views; glitch power is not counted.
* The released unit benches of ``feq_inv`` and of the front and back ends
  build the released RTL and did not run on the power copy.
