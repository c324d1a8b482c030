Release 1.1
===========

A clean checkout of commit 293607f, with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--record``, then ``signoff run
signoff/feq_part.toml --release`` and ``signoff run
signoff/feq_top_eco1.toml --release``, then ``make handoff-eco1``. The
layouts it built (partition, release 1.0 top and ECO top, netlist and DEF
of each) are byte for byte those of the working build, and the partition's
and the release 1.0 top's are those of the release 1.0 build. The commits
after 293607f change documents, records and one variable of the tools'
make include; synthesis run again with that include gave the same three
netlists byte for byte, so no later stage changes.

``make signoff`` took 52.0 minutes at 8 threads, and printed::

    == signoff_part
       SIGNOFF PASS feq_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    == signoff_top
       SIGNOFF PASS feq_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    == own_checks, scan, xprop, cpe_path
       pass
    == eco1_frozen_list
       pass
    == signoff_eco1
       SIGNOFF PASS feq_top_eco1: 31 passed; not applicable: antenna, rebuilt, record
    == own_checks_eco1, scan_eco1, xprop_eco1, cpe_path_eco1
       pass
    all steps passed

The release runs::

    SIGNOFF PASS feq_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS feq_top_eco1: 32 passed; not applicable: antenna, rebuilt

Figures
-------

================================ ================ ================ ================
figure                           feq_part         feq_top 1.0      feq_top_eco1
================================ ================ ================ ================
setup slack, worst mode/corner   +38.3 ps         +81.0 ps         +80.9 ps
hold slack                       +11.2 ps         +12.8 ps         +6.3 ps
power in the peak window         35.2 mW          172.7 mW (die)   172.7 mW (die)
static IR drop at peak           0.281%           0.853%           0.859%
cells                            31,773 placed    127,110 all      127,247 all
mutants (all, control)           29/30, 20/20     28/30, 18/20     28/30, 17/20
frozen: added, removed, moved                                      257, 72, 0
nets routed again                                                  832
================================ ================ ================ ================

Own checks of the ECO top with the released partitions: flat setup
+32.9 ps at SS and hold +6.7 ps at FF in both modes; insertion delay
391.3 ps and skew 25.4 ps at SS over 22,620 clock pins; SLVT 16.5% over both
levels; static drop at 1.25 times peak 1.27% (VDD) and 1.34% (VSS); scan
shift through all 21 chains (chain 17 now 719 flops, chain 20 49); no
control output unknown after reset; common-phase path 24 cycles. The
release top's own checks gave release 1.0's figures. The faults check
planted all nine own-check faults in the ECO top's run and eight in the
release top's, and each failed as it must.

A first clean run
-----------------

A first clean checkout, of commit 93584cc, passed all three sign-off runs
and every own check. Reading its build afterwards showed that the ECO
folder held a layout of the release top: the ECO top's scan check had been
called as ``make check-scan-top TOP=build/feq_top_eco1``, and its netlist
rule reached the release's stage rules for that folder, whose stamps it did
not share, so the whole release top was built again there in 50 s. The
sign-off run and the flat timing, clock, IR and layout checks had already
read the ECO layout; the scan check then traced the rebuilt one. Commit
293607f gives the ECO top's own checks targets of their own, which take its
final database as it stands (``make -o``), and this run of that commit built
the ECO folder once (no stage log before ``12_detail_route``).

Hand-off
--------

``make handoff-eco1`` took 1.9 minutes and wrote 93 files into
``build/handoff``: for each level the database, DEF, GDS (the top's with
the partition merged in), LEF clipped to the outline, netlist, SPEF at SS,
TT and FF, Liberty views of both modes at SS, TT and FF and the
self-contained SDC of both modes, with the timing, view, constraint, LEF,
clock, scan-chain and IR reports and their README. Its checks: timing views
48 of 48 (worst 0.86 ps against 2 ps), hand-off constraints 20 of 20 (0.000 ps
at every port), LEF outline 2 of 2, flat timing 8 of 8, clock 12 of 12, IR
4 of 4. The README and the excerpts in ``runs/handoff-timing.rst`` name
commit 293607f "with uncommitted changes to: runs/signoff.csv", the file
that the recording run wrote; it is committed after that commit.
