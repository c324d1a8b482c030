Release 1.5
===========

A clean checkout of commit b880181 with an empty build folder. The levels
were built by three make calls side by side (release 1.0 and ECO 1; the
grade, the spares base and ECO 2; the power levels), and then ``make
signoff SIGNOFF_ARGS=--record SIGNOFF_CHAINS=5`` with the release, grade,
release 1.3, 1.4 and 1.5 chains side by side (2, 2, 3, 3 and 4 threads).
The compact levels changed twice while those chains ran, so the checkout
was brought to c7681ea, which changes only the compact settings and the
context's hold edge, before ``make compact`` built them again, and their
chain ran alone (``scripts/signoff_all.sh release15``, 4 threads). The
other chains' layouts were not touched by these commits.

Releases 1.0 to 1.4 unchanged
-----------------------------

The clean checkout's layouts of releases 1.0 to 1.4 were compared with
those of the build folder that release 1.4 was signed off from: the DEF of
every level by its checksum, and the GDS record by record with the dates of
its library and cell headers left out. All ten levels are identical:
``feq_part``, ``feq_top``, ``feq_top_eco1``, ``feq_part_1200``,
``feq_top_1200``, ``feq_part_spares``, ``feq_top_spares``,
``feq_top_eco2``, ``feq_part_lp`` and ``feq_top_lp``. The comparison was a
one-off in the shell, not a make target.

Verdicts of the chains
----------------------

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

Every other step of these four chains passed: the own checks, scan shift,
four-state reset and common-phase path of each top, ECO 1's frozen list,
and release 1.4's column read bench, gate and store proofs, gating report,
power windows and IR at the training window. ``feq_top_spares``'s first
run was killed by the kernel when the machine ran out of memory, with five
sign-off runs and two release runs side by side, after its gate-level
simulation passed; it ran again whole in the same checkout with 3 threads
(above). The recorded figures of these ten configurations
(``runs/signoff.csv``) are unchanged.

Release 1.5
-----------

::

    SIGNOFF PASS feq_part_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL feq_top_compact (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, record

The top's faults check reported three entries of ours as broken, not as
missed faults::

    error view_scan_en_held: the command fails without the fault: make: *** [mk/compact.mk:198: check-views-compact] Error 2
    error hold_buffers_of_release_1_4: a fault needs a patch or a build (or both), and one of fails and command
    error floor_report_low: the command fails without the fault: make[1]: *** [mk/compact.mk:246: check-floor] Error 1

* ``check-views-compact`` tried to remake the partition's layout
  constraints from the first top, which the fault's copy of the project
  lacks. The own checks now take those constraints as they stand.
* The hold-count fault named only a command. It now puts release 1.4's
  partition netlist (2,570 hold buffers) in the compact one's place.
* The floor check failed without its fault, since the top's own report is
  the one being written. The fault now runs the check on the partition
  alone (``FLOOR_LEVELS=partition``).

With these (4d3c05f, no layout input changed) the top ran again whole, and
both levels ran with ``--release``, each with its own ``--out``::

    SIGNOFF PASS feq_top_compact: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS feq_part_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_top_compact: 32 passed; not applicable: antenna, rebuilt

Own checks of the compact levels, from the chain: all pass. Flat timing
(12 of 12 runs), the floor of both levels (6 of 6), clock (insertion
414.7 ps, skew 53.2 ps at SS), SLVT 11.5%, utilization 61.1%, channels
10.8 um, layers, IR at 1.25 x peak (1.326% VDD, 1.305% VSS) and at 1.25 x
the training window (1.388% VDD, 1.384% VSS), spare inventory, hold
buffers (1,113 against 1,300; the top's 1,445 reported), gating report of
the routed netlists, scan shift through 21 chains (2,710 cycles), control
outputs known after reset, common-phase path 24 cycles, and the grid of the
first floorplans::

    PASS setup func ss: WNS 30.1 ps, TNS 0.0 ps at u_part1/u_pilot.s6_term[0][16]$_DFF_P_/D; partition 30.1 ps, top 66.6 ps, flat +0.0 ps from the worse level
    PASS hold func ff: WNS 13.2 ps, TNS 0.0 ps at u_part1/u_eq.s4_im[0][2]$_DFF_P_/SI; partition 10.8 ps, top 13.8 ps, flat +2.4 ps from the worse level
    PASS floor partition sign-off: setup 35.1 ps at SS (floor 30 ps)
    PASS floor top sign-off: setup 73.0 ps at SS (floor 30 ps)
    PASS hold buffers feq_part: 1113, of them 120 on scan paths (2 across gated subtrees), 531 into flops' D, 446 into SRAMs (limit 1300)

Earlier builds and their sign-off
---------------------------------

A sign-off of an earlier compact partition (before the hold edge was made
sharp) failed its slack check, which led to the change:
``fail hold/func/FF: -0.009456 ns ... edge_lo_in_data[13] to
u_avg.lower_port[13]$_DFF_P_/D; 28 of 10349 endpoints miss``. Its record
is "Margin and recovery of the compact levels".

CI
--

``.ci/run`` on a clean clone of 4d3c05f with an empty home, beside the
sign-off runs (3 threads for the main steps and 2 for the copies' function
runs): 24 passed, 0 failed, in 1,744 s. An earlier clone of d5f6141 failed
the compact partition's proof and floorplan check: the release's proof
through synthesis's stages found the gated SRAM clocks different, and the
stitched database had a slew buffer in an SRAM halo that detailed placement
moves out. Since 6f91aa2 the stitched netlist is proved against the power
copy's synthesis and the floorplan check reads the detailed placement. A
last run on a clean clone of db7906c, alone on the machine with the default
threads: 24 passed, 0 failed, in 967 s. The commits after it change
documents only.
