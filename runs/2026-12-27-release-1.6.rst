Release 1.6
===========

The clean checkout of release 1.5 (``/work/release15``, a clone whose build
folder holds only what its own make calls built), brought to 4d2efbe, the
lock commit of this release. ``make`` of every earlier level's targets ran
no tool there (3 min, proofs again), and the release, grade, release 1.3,
1.4 and 1.5 chains of ``scripts/signoff_all.sh`` then ran side by side
(``SIGNOFF_ARGS=--record SIGNOFF_CHAINS=5``, 2 threads each). ECO 3 was
built in the same checkout while they ran (``make eco3`` at f221b8b, again
no-op at later commits), and its chain ran beside their last steps at
4434ab0 (``scripts/signoff_all.sh release16`` with
``SIGNOFF_ALL_OUT=build/signoff_all16``, 4 threads), then its release run
with its own ``--out``.

Releases 1.0 to 1.5 unchanged
-----------------------------

No stage of any earlier level ran again in this checkout: ``make`` of
their targets (``route-part gds-part views-part route-top gds-top eco1
grade1200 spares eco2 lp compact power-windows-lp``) ran no layout or
synthesis tool at 4d2efbe, before the chains, and none at 4434ab0, after
them (1 min 16 s, the proofs and report targets only). Their layouts are
therefore the files of release 1.5's clean run, which that release's record
compared with the signed-off ones (DEF by checksum, GDS record by record
apart from its dates). The compact levels in the local build folder, which
had come from builds of earlier commits, were replaced by this checkout's
before ECO 3 was made, so that the ECO stands on the released compact top.

Verdicts of the earlier chains
------------------------------

::

    SIGNOFF PASS feq_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS feq_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS feq_top_eco1: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS feq_part_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS feq_top_1200: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS feq_part_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS feq_top_spares: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS feq_top_eco2: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS feq_part_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS feq_top_lp: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS feq_part_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS feq_top_compact: 31 passed; not applicable: antenna, rebuilt, record

The five chains ran from 02:43 to 06:27 and every other step passed: the
own checks, scan shift, four-state reset and common-phase path of each of
the seven earlier tops, ECO 1's frozen list, release 1.4's column read
bench, gate and store proofs, gating report, power windows and IR at the
training window, and release 1.5's grid on the first floorplans, training
window and IR at 1.25 times it (``build/signoff_all/summary.*``: no step
failed). The whole run of ``feq_top_spares`` needed no second try this time;
with five sign-off runs side by side the machine's memory in use peaked at
about 35 GB of 47.

Release 1.6
-----------

The ECO 3 layout of the clean checkout has the DEF of the local build, byte
for byte (the same checksum), on the released compact top.

The first two starts of its chain stopped early, by our doing. The first
began while the release 1.5 chain ran its training window, which empties
the partition's folder of that window first, so ``power-train-eco3`` found
no partition run; we stopped the chain before its whole run. A new
``make signoff`` runs the ECO after the compact levels in one chain, so the
two never meet. Before the second start a local run of the ECO top's faults
found two of them failing without their fault (the final proof and the
frozen list tried to build the compact levels in the fault's copy, and the
proof's echoed command held the words that its fault looks for); the chain
was stopped, both mended (e21a8a4, 641ea79) and the chain started a third
time. While its power runs went, a local run of the logic checks found the
status word's crossing entry naming LONG's registers by their RTL names,
which the layout keeps as spare flops; the entry was mended (4434ab0) and
pulled before the whole run began.

::

    SIGNOFF PASS feq_top_eco3: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS feq_top_eco3: 32 passed; not applicable: antenna, rebuilt

The first line is the chain's whole run, the second the release run in
``build/signoff_release/feq_top_eco3``, started a minute after it; each
took a little over an hour beside the earlier chains' last steps.
Every other step of the chain passed: the frozen list (35 names), the
proof of the final netlist, power and IR of the peak window (146.99 mW)
and of the training window (158.65 mW), the own checks (flat timing 12 of
12, clock 15 of 15, SLVT, layout, IR 4 of 4, spare inventory 11 of 11, hold
buffers, setup floor 6 of 6, gating report, status word 21 of 21 bits),
scan shift (21 chains, 2,710 cycles), four-state reset and the
common-phase path (24 cycles). The whole run's faults check passed 19 of
19, and its frozen check 15 of 15 with the 35 cells of the except list.
``make handoff-1600`` on the same layouts wrote 106 files with every check
passing (views 60 of 60, hand-off constraints 20 of 20, LEF 2 of 2, flat 12
of 12, clock 15 of 15, IR 4 of 4), and ``make handoff-excerpts-1600`` the
timing excerpts in ``runs/``.

Figures
-------

======================================== ================= =================
figure                                   feq_top_compact   feq_top_eco3
======================================== ================= =================
setup / hold slack, sign-off             +73.0 / +13.2 ps  +73.0 / +13.2 ps
setup at SS, flow / flat                 +66.6 / +30.1 ps  +66.6 / +30.1 ps
power, peak window (estimate)            146.99 mW         146.99 mW
power, training window (estimate)        158.65 mW         158.65 mW
static IR of the top at peak             0.859%            0.859%
die area                                 65,702.7 um2      65,702.7 um2
synthesis cells of the top               14,641            14,583 (ECO 3)
timed endpoints, excepted endpoints      18,507, 6,638     18,517, 6,642
wire length                              208,502 um        208,839 um
mutants, top draw                        29/30, 15/20      29/30, 15/20
line / branch coverage                   99.9% / 99.7%     99.9% / 99.7%
cells added, removed, moved, resized     n/a               0, 0, 0, 0
nets routed again                        n/a               60
======================================== ================= =================

The compact top's column is release 1.5's record; ``runs/signoff.csv``
holds the ECO top's figures.

CI
--

``.ci/run`` on a clean clone of c28fe54 with an empty HOME, beside the
sign-off chains: 25 passed, 0 failed, 25.5 min. On a clean clone of
9a70e0c, on an idle machine: 25 passed, 0 failed, 22.6 min, of which the
ECO 3 copy's bench and mutants took the last 2 minutes. With 6 threads for
that run and 3 for the power copy's (0ca2b11): 25 passed, 0 failed,
19.4 min. Later commits change documents and records only.

Not run or not checked
----------------------

* The whole workload's power window, as in release 1.5.
* DRC beyond the default sampled draw.
* The hand-off constraints in a second timer.
* A second mutant draw with another seed, which might put mutants into the
  ECO 3 logic.
