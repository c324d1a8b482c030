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

* DRC ran on sampled windows (156 of the top's 779 windows a draw); the
  ECO top passed the default draw, and the rest of the die was not checked.
* The SRAMs have only a typical view, so every SRAM arc at SS and FF and
  every power and IR figure is an estimate. Activity comes from a
  simulation without cell delays.
* One mutant of the changed logic survives (``set_pending`` set on every
  cycle): the settings word is then sent over and over, and each word still
  arrives within the specified bounds, so no port shows it.
* The shift views carry no arc on ``scan_en``, as the functional ones; the
  switch between shift and capture can be timed only flat.
* A training symbol's phasor has no meaning for the polarization that it
  does not carry, so HOLD set just after a training pair holds such a
  phasor. The interface specification states it; the hardware does not
  prevent it.
