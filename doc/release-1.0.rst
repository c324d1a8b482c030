Release 1.0
===========

Westbury-FEQ 1.0 is the dual-polarization OFDM channel estimator and
equalizer of one optical sub-band, built in ASAP7 at 1.125 GHz as four
hardened partitions (``feq_part``) around a top (``feq_top``). It holds
127,110 cells over both levels and 40 SRAM macros on a die of 405.49 um by
183.6 um, and the partition measures 173.07 um by 82.08 um, the outlines
that 53% utilization gave at RTL freeze. The RTL is the one frozen at
commit d5acefb, and later changes to it need a reason from a report, a
review or a failing test. The layout and every figure below come from
commit 9cf50ec, built from a clean checkout.

Sign-off
--------

Both levels pass the sign-off command, at its release bars too::

    SIGNOFF PASS feq_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` ran both levels with ``--record`` and every own check
(flat timing, clock, SLVT share, layout, IR drop of both levels at 1.25
times peak, scan shift, four-state reset check, common-phase path), all
passing. The run record is "Release 1.0" in ``runs/``.

Since the last run at RTL freeze
--------------------------------

* The partition's grid joins the SRAMs' M4 supply bars with landings of one
  cut's height, which closed the top's only DRC class (M4.W.3) at its cause.
* Both levels have a post-route ECO stage; on these layouts it found nothing
  to repair.
* A second build of the top, and a build from a clean checkout, give the
  same netlists and layouts (``make repeat-top``).
* The bench checks that the output flags are low while ``out_valid`` is low,
  and a partition bench checks the partition's framing at its own pins.
* ``make handoff`` builds the whole hand-off with its checks.

Figures
-------

====================================== ================== ==================
figure                                 feq_part           feq_top
====================================== ================== ==================
setup slack, worst mode and corner     +38.3 ps           +81.0 ps
hold slack                             +11.2 ps           +12.8 ps
static IR drop at peak                 0.281%             0.853%
power in the peak window (estimate)    35.2 mW            172.7 mW (die)
cells                                  31,773 placed      127,110 all levels
outline                                14,205.6 um2       74,447.2 um2
line and branch coverage               100% / 100%        100% / 100%
mutants caught                         29 of 30, 20 of 20 28 of 30, 18 of 20
DRC markers (default draw)             0                  0
====================================== ================== ==================

Over both levels the own checks read: flat setup +32.9 ps at SS and hold
+11.2 ps at FF in both modes, insertion delay 390.2 ps and skew 24.6 ps at
SS, SLVT 16.5%, static IR at 1.25 times peak 1.27% (VDD) and 1.34% (VSS)
against 3%, scan shift through all 21 chains, and a common-phase path of 24
cycles. The partition's mutant figure at the release counts the top bench
alone; with the partition bench, which sign-off runs outside the release
bars, it is 30 of 30.

Pictures
--------

Release 1.0's routed levels are ``doc/images/feq_top_routed.png`` and
``doc/images/feq_part_routed.png`` (``make doc-images``).

Views
-----

``make handoff`` writes, for each level, the database, DEF, GDS (the top's
with the partition merged in), LEF, gate netlist, SPEF and Liberty views at
SS, TT and FF, and the SDC of both modes, with timing reports of both modes
at each level and flat, the clock report, the scan chains and the per-rail IR
maps at peak and at 1.25 times peak. Its README lists every file. The
integration notes describe how to use them.

Open items and what was not run
-------------------------------

* Laid out again from the repaired sources of c774d65 (run record "Malformed
  input: the delay line's start queue and the head copies"), ``feq_part``
  and ``feq_top`` gave SIGNOFF PASS again. The figures above are those of
  the first sign-off.
* DRC ran on sampled windows: three draws at each level (36 of 162 windows
  a draw in the partition, 156 of 779 at the top), all clean. The rest of
  the die was not checked.
* The SRAMs have only a typical view, so every SRAM arc at SS and FF and
  every power and IR figure is an estimate. Activity comes from a simulation
  without cell delays, so glitch power is left out.
* The kit's SRAMs have no layout; their cells in the GDS are empty and LVS
  compares them at their pins.
* Four mutants of the top's draw survive. None changes a port of
  ``feq_top``, by the arguments in the testbench notes; no formal proof was
  run for them.
* The timing views are checked against the routed databases in functional
  mode only.
* The timing views have no arc on ``scan_en``, so the switch between shift
  and capture can be timed only flat.
* The shift constraints hold ``scan_en`` at 1, so neither the layout nor
  sign-off times its own paths in shift, and no stage repairs hold on them.
  ``make scan-en-free`` times the top flat in shift with ``scan_en`` free
  (release 1.4's shift constraints). On the layouts built at c774d65 it
  holds by 39.5 ps at FF into the top and 137.1 ps into the partitions.
  That check is the project's own and is not part of sign-off.
