Final sign-off of both levels at RTL freeze
===========================================

Both levels were rebuilt from the RTL frozen at commit d5acefb (the
partition on its 53% outline, the top with the mended clock-tree repair and
bump pads) and run whole with ``--record``, the partition first. The
partition gives SIGNOFF PASS and the top SIGNOFF OPEN, with DRC open on the
one item in ``signoff/pending``.

================================ ================ ================
figure                           feq_part         feq_top
================================ ================ ================
setup slack, worst mode/corner   +36.6 ps         +48.4 ps
hold slack                       +13.3 ps         +13.7 ps
clock latency (own registers)    152 ps           352 ps
clock skew (own registers)       10.7 ps          19.1 ps
power in the peak window         35.1 mW          172.5 mW (die)
static IR drop                   0.303%           0.935%
cells                            31,746 placed    127,110 all levels
================================ ================ ================

The project's own checks on the same layouts: flat setup +29.8 ps at SS and
hold +13.5 ps at FF over both levels in both modes; insertion delay 395.6 ps
and skew 30.3 ps at SS over 22,618 register and SRAM clock pins; SLVT 14.7%;
static drop of both levels together at 1.25 times peak 1.58% (VDD) and
1.40% (VSS) against 3%; scan shift through every chain; four-state reset
check; common-phase path 24 cycles.

Verdict lines, feq_part::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    6 of 6 items passed, 32 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  placement    4 of 4 items passed, 51 s
    PASS  equiv        6 of 6 items passed, 84 s
    PASS  electrical   13 of 13 items passed, 96 s
    PASS  parasitics   3 of 3 items passed, 98 s
    PASS  slack        36 of 36 items passed, 100 s
    PASS  corners      11 of 11 items passed, 104 s
    PASS  crossings    2 of 2 items passed, 113 s
    PASS  grid         7 of 7 items passed, 132 s
    PASS  lvs          7 of 7 items passed, 142 s
    PASS  bench        11 of 11 items passed, 211 s
    PASS  exceptions   3 of 3 items passed, 276 s
    PASS  constrained  19 of 19 items passed, 277 s
    PASS  clocks       10 of 10 items passed, 277 s
    PASS  sdc          20 of 20 items passed, 277 s
    PASS  routing      6 of 6 items passed, 340 s
    PASS  coverage     3 of 3 items passed, 340 s
    PASS  power        3 of 3 items passed, 486 s
    PASS  macros       11 of 11 items passed, 497 s
    PASS  rtl          7 of 7 items passed, 503 s
    PASS  drc          3 of 3 items passed, 536 s
    PASS  ir           2 of 2 items passed, 566 s
    PASS  gatesim      16 of 16 items passed, 594 s
    PASS  mutants      2 of 2 items passed, 601 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        the design's goal.claimed (128) is not judged; this run gives 128; no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS feq_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Verdict lines, feq_top::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  design       14 of 14 items passed, 32 s
    PASS  placement    4 of 4 items passed, 43 s
    PASS  parasitics   3 of 3 items passed, 61 s
    PASS  electrical   13 of 13 items passed, 61 s
    PASS  slack        36 of 36 items passed, 62 s
    PASS  corners      11 of 11 items passed, 67 s
    PASS  grid         7 of 7 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  crossings    7 of 7 items passed, 167 s
    PASS  bench        12 of 12 items passed, 169 s
    PASS  clocks       16 of 16 items passed, 226 s
    PASS  constrained  19 of 19 items passed, 226 s
    PASS  exceptions   3 of 3 items passed, 226 s
    PASS  sdc          21 of 21 items passed, 226 s
    PASS  coverage     3 of 3 items passed, 227 s
    PASS  routing      6 of 6 items passed, 247 s
    PASS  power        4 of 4 items passed, 256 s
    PASS  lvs          7 of 7 items passed, 268 s
    PASS  macros       11 of 11 items passed, 319 s
    PASS  gatesim      16 of 16 items passed, 324 s
    PASS  rtl          7 of 7 items passed, 351 s
    PASS  ir           2 of 2 items passed, 381 s
    OPEN  drc          3 of 4 items passed, 911 s
    PASS  mutants      2 of 2 items passed, 943 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN feq_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

Not checked: DRC ran on sampled windows (the partition's 36 of 162, the
top's 156 of 779); ``--seed`` draws others. The open
DRC item is described in the pending list: the deck's markers lie on via
landings over the register files nested in the partition's GDS, which the
command gives no LEF-pin stand-in at the top, while the partition's own run
on the same GDS passes.
