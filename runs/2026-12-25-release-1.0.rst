Release 1.0
===========

A clean checkout of commit 9cf50ec, with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--record``, then ``signoff run
signoff/feq_part.toml --release`` and ``signoff run signoff/feq_top.toml
--release``, then ``make handoff``. The layouts it built are byte for byte
those of the working build at commit 0e430e6 (netlist and DEF of both
levels compared), so the extra DRC draws of "DRC beyond the default draw"
hold for them too.

``make signoff`` took 32.6 minutes at 8 threads, and printed::

    == signoff_part
       SIGNOFF PASS feq_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    == signoff_top
       SIGNOFF PASS feq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    == own_checks
       pass
    == scan
       pass
    == xprop
       pass
    == cpe_path
       pass
    all steps passed

Its recorded figures are ``runs/signoff.csv``. The release runs then
judged the same layouts against the release bars, where the record check
holds the figures to that file.

================================ ================ ================
figure                           feq_part         feq_top
================================ ================ ================
setup slack, worst mode/corner   +38.3 ps         +81.0 ps
hold slack                       +11.2 ps         +12.8 ps
clock latency (own registers)    151 ps           352 ps
clock skew (own registers)       8.0 ps           17.0 ps
power in the peak window         35.2 mW          172.7 mW (die)
static IR drop                   0.281%           0.853%
outline                          14,205.6 um2     74,447.2 um2
cells                            31,773 placed    127,110 all levels
mutants (all, control)           29/30, 20/20     28/30, 18/20
================================ ================ ================

At the release the partition's mutants count the top bench alone, so the
rotator's reset-value mutant survives there; the partition bench catches it
in the recorded run (30 of 30). The top's four survivors change no port of
``feq_top`` (testbench notes).

Own checks on the same layouts: flat setup +32.9 ps at SS and hold +11.2 ps
at FF over both levels in both modes; insertion delay 390.2 ps and skew
24.6 ps at SS over 22,618 register and SRAM clock pins; SLVT 16.5% over both
levels; utilization 53.0% and channels of 10.8 um; routing and pin layers;
static drop of both levels at 1.25 times peak 1.27% (VDD) and 1.34% (VSS)
against 3%; scan shift through all 21 chains; no unknown control output
after reset; common-phase path 24 cycles.

``make handoff`` then took 1.5 minutes: 24 view items within 2 ps (worst
0.86 ps), flat timing 8 of 8, IR 4 of 4, and a README describing every file
of the folder. The timing excerpts (``runs/handoff-timing.rst``) and the
pictures in ``doc/images`` were made from this checkout, whose only change
was the recorded figures, so they name it 9cf50ec-dirty.

Release verdict lines, feq_part::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    6 of 6 items passed, 23 s
    PASS  design       14 of 14 items passed, 32 s
    PASS  grid         7 of 7 items passed, 53 s
    PASS  placement    4 of 4 items passed, 58 s
    PASS  parasitics   3 of 3 items passed, 74 s
    PASS  electrical   13 of 13 items passed, 74 s
    PASS  slack        36 of 36 items passed, 75 s
    PASS  equiv        6 of 6 items passed, 77 s
    PASS  corners      11 of 11 items passed, 80 s
    PASS  lvs          7 of 7 items passed, 101 s
    PASS  crossings    2 of 2 items passed, 108 s
    PASS  bench        11 of 11 items passed, 114 s
    PASS  coverage     3 of 3 items passed, 179 s
    PASS  macros       11 of 11 items passed, 282 s
    PASS  routing      6 of 6 items passed, 284 s
    PASS  exceptions   3 of 3 items passed, 335 s
    PASS  clocks       10 of 10 items passed, 335 s
    PASS  constrained  19 of 19 items passed, 335 s
    PASS  sdc          20 of 20 items passed, 336 s
    PASS  drc          3 of 3 items passed, 438 s
    PASS  power        3 of 3 items passed, 447 s
    PASS  ir           2 of 2 items passed, 502 s
    PASS  gatesim      16 of 16 items passed, 514 s
    PASS  mutants      2 of 2 items passed, 516 s
    PASS  rtl          7 of 7 items passed, 575 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS feq_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release verdict lines, feq_top::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    7 of 7 items passed, 25 s
    PASS  design       14 of 14 items passed, 35 s
    PASS  placement    4 of 4 items passed, 45 s
    PASS  equiv        6 of 6 items passed, 59 s
    PASS  parasitics   3 of 3 items passed, 60 s
    PASS  electrical   13 of 13 items passed, 62 s
    PASS  slack        36 of 36 items passed, 63 s
    PASS  corners      11 of 11 items passed, 67 s
    PASS  crossings    7 of 7 items passed, 72 s
    PASS  grid         7 of 7 items passed, 102 s
    PASS  clocks       16 of 16 items passed, 180 s
    PASS  constrained  19 of 19 items passed, 180 s
    PASS  exceptions   3 of 3 items passed, 181 s
    PASS  sdc          21 of 21 items passed, 181 s
    PASS  coverage     3 of 3 items passed, 209 s
    PASS  macros       11 of 11 items passed, 217 s
    PASS  bench        12 of 12 items passed, 228 s
    PASS  power        4 of 4 items passed, 252 s
    PASS  lvs          7 of 7 items passed, 267 s
    PASS  routing      6 of 6 items passed, 268 s
    PASS  gatesim      16 of 16 items passed, 342 s
    PASS  rtl          7 of 7 items passed, 349 s
    PASS  ir           2 of 2 items passed, 403 s
    PASS  drc          3 of 3 items passed, 915 s
    PASS  mutants      2 of 2 items passed, 979 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS feq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
