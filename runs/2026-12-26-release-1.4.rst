Release 1.4
===========

A clean checkout of commit 09bc240 with an empty build folder. The sources
and syntheses were made first (``make eco1-sources grade1200-sources
eco2-sources lp-sources``, then the six syntheses), the levels by four make
calls side by side (release 1.0 and ECO 1, the grade, the spares base and
ECO 2, the power levels; 6.5 min in all), and then ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_CHAINS=4`` with the release, grade, release
1.3 and release 1.4 chains side by side (3, 3, 4 and 5 threads).

Verdicts of the chains
----------------------

::

    SIGNOFF PASS feq_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS feq_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS feq_part_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS feq_top_1200: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS feq_part_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS feq_top_spares: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS feq_part_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS feq_top_eco2: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF FAIL feq_top_lp (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, record

The disk of the build machine filled while the chains ran side by side.
``feq_top_lp``'s twelve faults could not copy the project (``No space left
on device``), and ``feq_top_eco1``'s run stopped after its crossings check
with no verdict, so its own checks found no power table. We removed the
trial build folders of other work (50 GB free after), and ran both again in the
same checkout, as the next section says.

Own checks of the power levels, from the chain: flat timing (below), SLVT
9.9% of both levels, utilization 53.4%, layers, IR at 1.25 x peak (1.451%
VDD, 1.488% VSS at the top's column clock buffer), spare inventory (45
groups and 1.34% in the partition, 47 and 2.40% at the top, farthest site
12.15 and 13.54 um), scan shift through 21 chains (2,710 cycles), control
outputs known after reset, common-phase path 24 cycles, the column read
bench (all runs in both simulators), the proofs of the gates and the bin
stores (equivalent, both levels), the gating report, the training window's
and the whole workload's power, and IR at 1.25 x the training window (1.512%
at most). The clock check failed on its first reading: 80 clock pins, the
edge banks of partitions 0 and 3 whose neighbour input the top ties, have no
arrival in the functional mode, because their gates' enables are constant
there. The check now counts such pins apart when the clock reaches the gate
(577ecd9), and passes on the same layouts.

Flat timing
-----------

The flat check passes (8 of 8 runs), with its worst setup at SS under the
20 ps at which recovery was to stop::

    PASS setup func ss: WNS 14.5 ps, TNS 0.0 ps at u_part1/u_inv.g_sum[1].g_full.sum_q[33]$_DFF_P_/D; partition 22.8 ps, top 23.1 ps, flat -8.3 ps from the worse level
    PASS hold func ff: WNS 10.2 ps, TNS 0.0 ps at u_edge.hi_data[1][18]$_DFF_P_/SI; partition 11.7 ps, top 10.2 ps, flat +0.0 ps from the worse level
    PASS scan_en hold shift ff: 190.8 ps into the partitions at u_part3/u_avg.lower_port[31]$_DFF_P_/SE (19820 ends), 29.8 ps into the top at spare_0_6_flop/SE (3252 ends)

The same path reads +31.9 ps in ``u_part0`` and +25.0 ps in the other two
partitions. Cells, parasitics and input slews along it are the same in all
four, and its delays differ from the AO32 gate ``_42524_`` on: the gate
takes a side input whose arrival, in ``u_part1`` alone, is later than the
path's own, and the timer carries the slew of that later arc down the path
(49.0 ps through the gate in ``u_part0``, 58.3 ps in ``u_part1``, and 8 ps
more at the next gate). The partition's own flow and sign-off cannot see it.
We did not find which of the top's arrivals sets that side
input; the fix is to judge recovery on the flat figure, or to keep it further
from its target on such paths. The item is open.

Runs again and release runs
---------------------------

In the same checkout, pulled to f9da68f (the clock check's gate rule, the
twin benches as extra benches of both power levels, documents), we ran the
clock and view checks of the power levels, ``feq_top_lp`` whole again with
``--record``, both power levels with ``--release`` (each with its own
``--out``), and ``feq_top_eco1`` whole again with its own checks::

    SIGNOFF PASS feq_top_eco1: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS feq_top_lp: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS feq_part_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_top_lp: 32 passed; not applicable: antenna, rebuilt

The first two lines are whole runs, the others the release runs. The ECO 1
top's own checks passed on its new power table. Every other step of the
four chains passed: the own checks, scan shift, four-state reset and
common-phase path of all six tops, ``feq_top_eco2`` (SIGNOFF PASS, 31
passed) among them. The clock
check passed every item, 80 pins in each mode counted behind the two gates
held by constant enables. The view check passed 60 of 60, the shift views'
``scan_en`` arcs on both clocks among them.

The top's mutant check caught 29 of 30 over all modules and 15 of 20 in
control logic, by the design's own bench alone, the figure that binds at a
release. It set aside 99 control mutants by its rule for RAMs; runs of the
mutant check alone in other builds had not reached that rule and caught 12
of 20 (run record "Twin benches").

Figures
-------

==================================== ================ ================ ===========
figure                               feq_part_lp      feq_top_lp       goal
==================================== ================ ================ ===========
setup slack, sign-off                +25.0 ps         +28.7 ps         20 ps
setup slack, flow                    +22.8 ps         +23.1 ps
hold slack, sign-off                 +11.3 ps         +10.4 ps         0
power, peak window                   28.30 mW         147.78 mW (die)  34.5 / 172.5
power, training window               31.24 mW         159.69 mW (die)
power, whole workload                24.96 mW         133.39 mW (die)
static IR at peak                    0.301%           0.939%           0.6 / 1.8%
SLVT share                           10.3%            7.7%             28%
flops behind a clock gate            65.4%            70.8%
mutants, all / control               29/30, 20/20     29/30, 15/20
line / branch coverage               99.9 / 99.6%     99.9 / 99.7%
==================================== ================ ================ ===========

Power and IR figures are estimates (typical-only SRAM views). Over both
levels: flat setup +14.5 ps at SS (the open item above), hold +10.2 ps at
FF, ``scan_en`` hold in shift +190.8 ps into the partitions and +29.8 ps
into the top at FF; insertion delay 441.5 ps and skew 34.4 ps at SS; IR at
1.25 x peak 1.451% VDD and 1.488% VSS, at 1.25 x the training window 1.471%
and 1.512%.

Hand-off and landing checks
---------------------------

``make handoff-1400`` in the same checkout at 7801d02 (its first try at
f9da68f stopped in the README step, which did not find the power table that
the configuration now includes): 98 files, views 60 of 60 (worst 1.39 ps of
2), hand-off constraints 20 of 20, LEF 2 of 2, flat 12 of 12, clock 15 of
15, IR 4 of 4, inventory 11 of 11. ``.ci/run`` on a clean clone of 9ffe6bd
with an empty HOME, beside the release runs: 22 passed, 0 failed, 17.3 min.
