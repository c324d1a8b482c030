Release 1.1
===========

Westbury-FEQ 1.1 is release 1.0 with one functional change to the top, made
as an ECO on the released top database: the CONTROL register at 0x00C,
whose CPE_BYPASS bit sends the phasor (16384, 0) and whose CPE_HOLD bit
keeps the last phasor sent (interface specification, Registers and
Common-phase control). Receiver bring-up uses it to see the equalized
constellation without the common-phase correction and to freeze the
correction while the link is probed. The partitions are those of release
1.0, unchanged. The layout and every figure below come from commit
293607f, built from a clean checkout.

Sign-off
--------

``make signoff`` rebuilt release 1.0, built the ECO from it and ran the
sign-off command on the partition, the released top and the ECO top, with
``--record``, and every own check on both tops::

    SIGNOFF PASS feq_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS feq_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS feq_top_eco1: 31 passed; not applicable: antenna, rebuilt, record

The release runs, on the partition and on the ECO top::

    SIGNOFF PASS feq_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_top_eco1: 32 passed; not applicable: antenna, rebuilt

The run records are "ECO 1" and "Release 1.1" in ``runs/``.

What changed
------------

* RTL: CONTROL and its read term in ``feq_apb``, a settings word of 6 bits
  with the ``clk`` side copy ``cfg_control``, and the stage 21 phasor
  register's own load enable with its select in ``feq_cpe``. The released
  sources stay as they are; the change is a set of patches in ``eco/``,
  applied to a copy (``eco/README.rst``).
* Model and benches: the reference model keeps the ``clk`` side CONTROL and
  the phasor last sent. The top bench gains the runs ``control``,
  ``control_sweep`` and ``control_reset``, and 0x00C is no longer one of its
  unmapped addresses. The design review's E1 to E12 name the run that covers
  each finding.
* Layout: 250 cells and 7 scan flops added, 72 released cells removed, no
  released cell moved, 832 nets routed again, all inside the released
  outline, pins, placement and clock tree (run record "ECO 1").

Figures
-------

====================================== ================== ==================
figure                                 feq_part           feq_top (ECO 1)
====================================== ================== ==================
setup slack, worst mode and corner     +38.3 ps           +80.9 ps
hold slack                             +11.2 ps           +6.3 ps
static IR drop at peak                 0.281%             0.859%
power in the peak window (estimate)    35.2 mW            172.7 mW (die)
cells                                  31,773 placed      127,247 all levels
outline                                14,205.6 um2       74,447.2 um2
line and branch coverage               100% / 100%        100% / 100%
mutants caught                         29 of 30, 20 of 20 28 of 30, 17 of 20
DRC markers (default draw)             0                  0
====================================== ================== ==================

The top's hold slack fell from +12.8 ps to +6.3 ps on one new path, from
``apb_psel`` to ``apb_pslverr``'s flop, whose new logic is shorter than the
released one (run record "ECO 1"). Over both levels the own checks read:
flat setup +32.9 ps at SS and hold +6.7 ps at FF in both modes, insertion
delay 391.3 ps and skew 25.4 ps at SS, SLVT 16.5%, static IR at 1.25 times
peak 1.27% (VDD) and 1.34% (VSS) against 3%, scan shift through all 21
chains, and a common-phase path of 24 cycles. Each own check was seen to
fail on one bad input in the same run (the faults check).

Targets
~~~~~~~

Release 1.1 figures come from the run of commit 293607f in a clean checkout
("Release 1.1" in ``runs/``), the top's being those of the ECO top
``feq_top_eco1``, and the partition's unchanged from release 1.0. Sign-off
figures are the ``signoff`` command's. Own checks are the project's scripts
(``make own-checks``, ``check-scan``, ``check-xprop``, ``check-cpe-path``
and their ``-eco1`` forms, run by ``make signoff``), and each is seen to
fail on one bad input in every whole run of ``feq_top_eco1`` (its
``[[fault]]`` entries). Eight of these entries also run with ``feq_top``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - target
     - limit
     - figure
     - source
   * - clk period
     - 888.9 ps
     - 888.9 ps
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
     - 28,294 (INV_MULTS = 2)
     - "Trial synthesis: choice of INV_MULTS", fab06b7; sign-off
   * - top's own cells at synthesis
     - about 15,000
     - 14,114 (13,977 in 1.0)
     - sign-off
   * - cells of all levels
     - about 127,000
     - 127,247 (127,110 in 1.0)
     - sign-off
   * - partition outline
     - at most 14,210 um2
     - 14,205.6 um2 (173.07 x 82.08 um)
     - sign-off
   * - die outline
     - at most 74,450 um2
     - 74,447.2 um2 (405.49 x 183.6 um)
     - sign-off
   * - partition setup / hold
     - 0 or more
     - +38.3 / +11.2 ps
     - sign-off
   * - top setup / hold
     - 0 or more
     - +80.9 / +6.3 ps (1.0: +81.0 / +12.8)
     - sign-off
   * - flat setup at SS / hold at FF, both modes
     - 0 or more
     - +32.9 / +6.7 ps
     - own check
   * - insertion delay from the corner pin
     - at most 600 ps
     - 391.3 ps at SS
     - own check
   * - skew over both levels
     - at most 100 ps
     - 25.4 ps at SS, 11.0 ps at TT
     - own check
   * - clock-pin slew at typical
     - 60 ps
     - 38.5 ps
     - sign-off (clocks); the own clock check prints it as a note
   * - SLVT share
     - at most 28%
     - 16.5%
     - own check
   * - partition utilization
     - 53%
     - 53.0%
     - sign-off
   * - top channel width
     - at most 12 um
     - 10.8 um
     - own check
   * - static IR, partition, at peak
     - at most 0.6%
     - 0.281%
     - sign-off
   * - static IR, top, at peak
     - at most 1.8%
     - 0.859%
     - sign-off
   * - static IR, both levels, 1.25 x peak
     - at most 3%
     - 1.27% VDD, 1.34% VSS
     - own check
   * - power in the peak window
     - (estimate 220 to 370 mW)
     - 172.7 mW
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
     - 28 of 30, 18 of 20 in the 1.2 run (17 of 20 at release 1.1)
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
     - 0 in the default draw (1.0: in two more draws too)
     - sign-off, "DRC beyond the default draw"
   * - scan shift, every chain
     - passes
     - 21 chains
     - own check
   * - ECO cells added / removed / moved
     - at most 400 / 100 / 0
     - 257 / 72 / 0
     - sign-off (frozen), "ECO 1"
   * - ECO nets routed again
     - at most 1,250
     - 832
     - sign-off (frozen), "ECO 1"

Pictures
--------

.. figure:: images/feq_top_eco1_routed.png
   :alt: Routed top level: four partitions beside the central column

   The routed top of release 1.1, with the four partitions beside the
   central column (``make doc-images-eco1``).

Views and hand-off
------------------

``make handoff-eco1`` writes the hand-off with the ECO top. Against 1.0:

* Each level's SDC of each mode is self-contained: every port delay is
  written against its reference pin, and a session that reads only the
  hand-off's netlist, SPEF, SDC and the kit's libraries gives the flow's
  slack at SS and FF in both modes (``reports/sdc``).
* Each level has timing views of the shift mode at SS, TT and FF beside the
  functional ones, checked against the routed shift timing like those.
* Every LEF shape lies inside the outline, and ``make handoff`` fails on one
  that does not.
* Generated files name the commit of the checkout that made them.

The integration notes describe CONTROL and the view changes.

Open items and what was not run
-------------------------------

* Laid out again from the repaired sources of c774d65 on the rebuilt release
  top (run record "Malformed input: the delay line's start queue and the
  head copies"), ``feq_top_eco1`` gave SIGNOFF PASS (31 passed). The figures
  above are those of the first sign-off.
* DRC ran on sampled windows (156 of the top's 779 windows a draw); the
  ECO top passed the default draw, and the rest of the die was not checked.
* The SRAMs have only a typical view, so every SRAM arc at SS and FF and
  every power and IR figure is an estimate. Activity comes from a
  simulation without cell delays.
* One mutant of the changed logic survives (``set_pending`` set on every
  cycle): the settings word is then sent over and over, and each word still
  arrives within the specified bounds, so no port shows it. From release
  1.2 on, the settings handshake check of the ECO 1 bench catches it (run
  record "Speed grade 1,200 MHz: bench"). An extra send that ends before the
  next write still changes no port.
* The shift views carry no arc on ``scan_en``, as the functional ones; the
  switch between shift and capture can be timed only flat.
* The shift constraints hold ``scan_en`` at 1, so neither the layout nor
  sign-off times its own paths in shift, and no stage repairs hold on them.
  ``make scan-en-free`` times the top flat in shift with ``scan_en`` free
  (release 1.4's shift constraints). On the layouts built at c774d65 the
  ECO top holds by 39.5 ps at FF into the top and 137.0 ps into the
  partitions. That check is the project's own and is not part of sign-off.
* A training symbol's phasor has no meaning for the polarization that it
  does not carry, so HOLD set just after a training pair holds such a
  phasor. The interface specification states it; the hardware does not
  prevent it. Release 1.3 removes the hazard with ECO 2.
