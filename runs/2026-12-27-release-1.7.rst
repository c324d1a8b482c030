Release 1.7
===========

The clean checkout in which releases 1.5 and 1.6 were built (a clone whose
build folder holds only what its own make calls built), brought to b84bd01
for the earlier chains and to e2c1dcd, and then d2df57b, for the
register-file levels. ``make`` of every earlier level's targets ran no
synthesis or layout tool there at b84bd01 (0 stamps changed in 5 min 45 s),
and the release, grade, release 1.3, 1.4 and 1.5 chains of
``scripts/signoff_all.sh`` then ran side by side (``SIGNOFF_ARGS=--record
SIGNOFF_CHAINS=5``, 2 threads each) from 08:50. ``make rf`` built the
register-file levels in the same checkout (16 min 40 s at 4 threads); their
DEFs are byte for byte those of the main build folder, which used 6 and 8
threads. Their chain (``scripts/signoff_all.sh release17`` with
``SIGNOFF_ALL_OUT=build/signoff_all17``, 3 threads) ran from 09:40.

Out of memory
-------------

A landing run of CI started beside the six chains at 09:43 ran the
machine out of memory: the kernel killed the whole runs of
``feq_top_1200``, ``feq_top_spares`` and ``feq_top_lp`` (their logs stop
after ``crossings``), and with them the own checks that read their power
tables, and later that of ``feq_top_eco1``. CI's own function runs lost
their Verilator builds the same way (``c++: fatal error: Killed signal``).
No check failed on its merits. Each killed run was run again alone in the
same checkout with the same command (``signoff run CONFIG -j 2 --record``),
followed by the chain's own-check step, while the other chains went on.
With six whole runs side by side the machine's memory in use reached 46 GB
of 47; later runs were started only with 20 GB free.

Verdicts
--------

The chains' whole runs, with the four killed runs as run again alone
(``build/signoff_rerun``), and the register-file levels::

    SIGNOFF PASS feq_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS feq_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS feq_top_eco1: 31 passed; not applicable: antenna, rebuilt, record (run again)
    SIGNOFF PASS feq_part_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS feq_top_1200: 31 passed; not applicable: antenna, rebuilt, record (run again)
    SIGNOFF PASS feq_part_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS feq_top_spares: 31 passed; not applicable: antenna, rebuilt, record (run again)
    SIGNOFF PASS feq_top_eco2: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS feq_part_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS feq_top_lp: 31 passed; not applicable: antenna, rebuilt, record (run again)
    SIGNOFF PASS feq_part_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS feq_top_compact: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS feq_top_eco3: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS feq_part_rf: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS feq_top_rf: 31 passed; not applicable: antenna, rebuilt, record (second run, 24d9d93)

Every other step of the chains passed, the own checks of the three tops
whose whole runs were killed on their second run: the own checks, scan
shift, four-state reset and common-phase path of every top, ECO 1's frozen
list, release 1.4's column read bench, gate and store proofs, gating
report, power windows and IR at the training window, release 1.5's grid on
the first floorplans, training window and IR, and ECO 3's frozen list,
proof, power and IR of both windows. The release runs, each with its own
``--out`` (``build/signoff_release``)::

    SIGNOFF PASS feq_part_rf: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS feq_top_rf: 32 passed; not applicable: antenna, rebuilt

The top's coverage is 99.9% of lines and 99.7% of branches, its mutants
93.3% (28 of 30) and 75.0% (15 of 20), its IR at peak 0.79%. CI on a clean
clone of 3bcd714 with an empty HOME, beside the two top runs: 9 passed,
0 failed, 16 min 49 s.


Register-file chain
-------------------

``scripts/signoff_all.sh release17`` at d2df57b: the grid on the first
floorplans (4 of 4 figures at 1.25 x 158.65 mW), the RTL comparison (27
files, ``feq_sram_sp.sv`` alone changed), the wrapper bench, the inversion
unit's bench on the derivative, the partition's whole run, the top's power
and IR of the peak window, the training window and the whole workload, the
top's whole run, the own checks (flat timing, clock, SLVT, layout, IR,
spare inventory, hold buffers, setup floor, gating report, status word,
macro derate, register-file floorplan, free rows), scan shift, four-state
reset, the common-phase path and the register files' faults. Every step
passed but the top's whole run, whose faults check failed one entry::

    fail scan_en_held: the command exited with 0 and did not print 'FAIL scan_en setup shift ss: no path into the partitions'
    SIGNOFF FAIL feq_top_rf (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, record

The fault's patch, taken over from the compact top's configuration, holds
``scan_en`` in ``constraints/feq_top_lp_shift.sdc``, which the register-file
top does not read. It now has a patch of its own on
``constraints/feq_top_rf_shift.sdc`` (24d9d93), and the top's whole run ran
again with it (``build/signoff_rerun``), beside its release run. The wrapper
survivor's bench (``make unit-rf-survivor``) and the survivors' unit benches
(``make rf-survivors``) joined the chain later (d0e2bab, 3bcd714) and ran
on their own; both passed.

Figures of the chain: partition sign-off setup +33.6 ps, hold +10.7 ps at
the write data of the coefficient register files, power 28.3 mW, IR 0.32%;
top sign-off setup +59.4 ps, hold +14.1 ps, die power 147.8 mW at peak,
159.7 mW in the training window, 133.4 mW over the whole workload (the
partition 25.0 mW); IR at 1.25 times peak 1.32% VDD, 1.47% VSS, at 1.25
times the training window 1.35% VDD, 1.50% VSS; flat +31.6 ps at SS, hold
+12.4 ps at FF; insertion 391.6 ps, skew 32.5 ps; hold buffers 1,080 and
1,326; scan 21 chains, 2,708 cycles; partition coverage 99.9% of lines and
99.6% of branches, its mutants 96.7% (all) and 100% (control).


Hand-off
--------

``make handoff-1700`` (with the chain's kept power tables of the peak
window, ``build/checks_rf/ir_power``, since the top's whole run was running
again) wrote 104 files and passed every check of the folder: views of both
modes against the routed databases, LEF outlines, the hand-off constraints
(worst setup and hold of each level and mode within 0.1 ps of the flow's
report, every port within 0.1 ps), flat timing, clock and IR.

``make handoff-sta-1700`` read the same folder in OpenROAD's ``sta``:

::

    FAIL feq_part func: 0 of 2 design figures and 214 of 405 ports over 1 ps
      worst setup at SS: layout tool 31.649 ps, sta 31.602 ps, difference -0.047 ps
      worst hold at FF: layout tool 13.711 ps, sta 13.721 ps, difference +0.010 ps
      output ports: 211, 211 over 1 ps, largest difference +19.424 ps (setup at sts_bank)
    FAIL feq_top func: 0 of 2 design figures and 151 of 388 ports over 1 ps
      worst setup at SS: layout tool 54.975 ps, sta 55.266 ps, difference +0.291 ps
      worst hold at FF: layout tool 14.299 ps, sta 14.331 ps, difference +0.032 ps
      output ports: 186, 151 over 1 ps, largest difference +32.509 ps (setup at scan_out[1])
    hand-off timing in sta: 0 passed, 4 failed

Both timers give each level's worst setup and hold within 0.3 ps. Every
timed output differs as on release 1.6's hand-off (run record "Hand-off
read back in a second timer"): ``sta`` times an output budget given against
a reference pin with that pin's late arrival and no reconvergence credit,
so it reads every such output 19 ps (partition) to 33 ps (top) easier in
setup and 11 ps (partition) to 19 ps (top) easier in hold than sign-off's timer. The three
partition inputs over 1 ps (up to +5.6 ps at ``part_id[1]``) are the
layout tool's term for inputs that switch together. The check stays
failed and the item stays open; sign-off's timer is the stricter of the
two.
