Hand-off: self-contained constraints, shift views, clipped LEF
===============================================================

A reading of the release 1.0 hand-off found five faults. Its constraints
sourced ``at_mean_arrival`` from the sign-off installation, which a chip team
does not have. Its timing views held ``scan_en`` at 0 and came in
functional mode only. Its LEF obstructions reached 23 nm past the north and
south edges. Its README and the timing excerpts named the commit
"9cf50ec-dirty", which does not exist. And the top could only come from
``build/feq_top``.

Fixes, all on the release 1.0 layout (no layout stage reran, and the
partition's functional views and LEF that the top's flow reads came out byte
for byte as before):

* The hand-off SDC of each level and mode is written in a routed session
  like the flow's final report. The session reads the flow's constraints,
  then writes them again with ``at_mean_arrival`` replaced by the clock and
  the reference pin that it chose, and with the clocks propagated. A second
  session reads only hand-off files and must give the flow's worst setup at
  SS, worst hold at FF and every port's slack within 0.1 ps.
* Shift views (``LEVEL_shift_CORNER.lib``) are written from the shift
  constraints without the input driver, one corner a session, and checked
  against the routed shift timing like the functional ones.
* The hand-off LEF is a copy clipped to ``SIZE``, and ``make handoff`` fails
  on any shape outside it.
* Generated files name the HEAD commit and list uncommitted files in words.
* ``HANDOFF_TOP_BUILD`` and ``HANDOFF_TOP_STAGE`` choose the top's source.

Runs
----

``make handoff`` at commit d4ef5aa, from a build seeded with the release 1.0
layouts, took 1.3 minutes and passed every check::

    LEF outline: 2 passed, 0 failed
    hand-off constraints: 20 passed, 0 failed
    timing views: 48 passed, 0 failed
    PASS sdc feq_top func worst setup at SS, hand-off session: 74.15 ps, flow's report 74.1 ps, difference +0.05 ps (tolerance 0.1 ps)
    PASS sdc feq_top func ports: 388 ports, 0 over 0.1 ps in setup or hold slack; largest difference +0.000 ps, setup at apb_paddr[0]
    PASS views feq_top shift ss late clock to output: 176 ports, 0 over 2 ps; largest difference +0.86 ps at scan_out[5] (clk), view 885.25 ps, routed 884.39 ps

Each check was seen to fail once. ``make check-handoff`` on a copy of the
hand-off with the unclipped release 1.0 LEFs::

    FAIL lef feq_part: 12 of 508 shapes reach outside SIZE 173.07 BY 82.08, up to 23 nm (SLVTP 0 -0.023 173.07 82.103) in build/handoff_bad/feq_part/feq_part.lef
    FAIL lef feq_top: 15 of 501 shapes reach outside SIZE 405.486 BY 183.6, up to 23 nm (SLVTP 0 -0.023 405.486 183.623) in build/handoff_bad/feq_top/feq_top.lef
    LEF outline: 0 passed, 2 failed

The same copy with the clipped LEFs and the top's functional output budget
changed from 355 ps to 365 ps. The worst setup slack did not move, because
the worst path is inside the block, so the check compares every port too::

    FAIL sdc feq_top func ports: 388 ports, 131 over 0.1 ps in setup or hold slack; largest difference -10.000 ps, setup at out_data[0]
    hand-off constraints: 19 passed, 1 failed

The top's source was tried with a stand-in folder that held the released
top's final files under the names ``e5_fill`` (``make handoff
HANDOFF_TOP_BUILD=build/feq_top_alt HANDOFF_TOP_STAGE=e5_fill``). The top's
LEF and six views were written into that folder, every check passed, and
every hand-off file equalled the default run's except the reports that name
the folder. No ECO database exists yet.

============================================ ============== =================
figure                                       release 1.0    d4ef5aa
============================================ ============== =================
hand-off SDC reads without other files       no             yes
slack from hand-off files against the flow   not checked    0.000 ps a port
timing views, modes                          func           func, shift
views against routed timing, worst           0.86 ps        0.86 ps
LEF shapes outside SIZE, part / top          12 / 15        0 / 0
commit named by generated files              9cf50ec-dirty  d4ef5aa
============================================ ============== =================

Not checked: the hand-off SDC was read only by the layout tool's timer. It
keeps the block's Tcl (``{*}`` expansion, loops) and pin names with
brackets in braces, so a timer with a plain SDC reader was not tried. The
shift views differ from the functional ones by under 1 ps, and neither has
an arc on ``scan_en``. The top layout was not rebuilt from a clean
checkout; every stage's input hash is unchanged, and the partition views and
LEF it reads are byte for byte the release's.
