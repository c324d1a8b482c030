Speed grade 1,200 MHz: bench
============================

The grade runs the release 1.1 bench at 833.3 ps. Two figures in that bench
were clk cycle counts worked out at 888.9 ps (design review, G2): the
cycles after a change before STATUS must show it (125) and the points of
``control_sweep`` around the latest arrival of a CONTROL write (98). At
833.3 ps the first is 132, so a poll between 126 and 131 cycles could read
the old value and fail. The sweep's last point, 102 cycles, lay inside the
window where a write may apply to either symbol, so no point tested the
bound. The patch
``grade/g1200_1_bench.patch`` takes both from the run's period, and the
grade's copy applies it after the ECO 1 patches. ``make bench-1200`` runs
the grade's bench and the partition bench at 0.8333 ns.

The same work closes the last survivor in the ECO 1 logic:
``window_write || control_write`` stuck at 1 in ``set_pending`` of
``feq_apb``, which sends the settings word again and again. Every word
still arrives within the bounds that the interface specification gave, so
no port showed it. The specification said when the word is sent but not
that it is sent at no other time, nor how soon a write arrives when the
bridge is free. The interface specification (Where requests meet) now
states both: a write that finds the bridge free reaches the ``clk`` side at
most 1 ``apb_clk`` plus 3 ``clk`` cycles after its access phase. The ECO 1
bench patch tracks when the bridge is free and fails a symbol that shows an
older CONTROL value after a write's due time. The check reads the ports
only, so it applies on the RTL, on netlists and in the mutant runs alike
(``tb/README.rst``, Settings handshake).

Release runs with and without the grade's patch
-----------------------------------------------

Every run of ``designs/feq_top_eco1.json`` and the partition bench, at
0.8889 ns, on the ECO copy and on a copy with the grade's patch added, in
the two-state simulator and in Verilator:

================ ============= ============= ====================================
simulator        without patch with patch    NOTE, FIGURE and BENCH lines
================ ============= ============= ====================================
two-state        13 pass       13 pass       1,196 in each, none different
Verilator        13 pass       13 pass       1,196 in each, none different
================ ============= ============= ====================================

Both print ``cycles_per_symbol 128``, ``update_cycles 2561`` and the peak
window from 5,370 to 7,357 ns.

The grade's runs at 833.3 ps
----------------------------

``make bench-1200`` and ``make bench-1200 BENCH_SIMULATOR=verilator``: all
11 runs of ``designs/feq_top_1200.json`` and both partition bench runs pass
at 0.8333 ns on the grade's copy, with ``cycles_per_symbol 128``,
``update_cycles 2561`` and the peak window from 5,039 to 6,902 ns. The
``reset`` run holds ``rst_n`` for 40 ns (48 cycles) three times alone and
once with ``apb_rst_n``, and ``apb_rst_n`` for 40 ns alone, besides the
start-up and two longer resets. STATUS was compared whole in 25 of 35
reads in ``apb`` and in 618 of 714 in ``transfer``.

================================== ======================== ========================
figure at 833.3 ps                 without the patch        with the patch
================================== ======================== ========================
STATUS settled after a change      125 cycles               132 cycles
last points of ``control_sweep``   92 to 102 cycles, every  98 to 108 cycles, the
                                   load open                five from 104 certain
runs passing (two-state)           13 of 13                 13 of 13
================================== ======================== ========================

Without the patch all runs also passed at these seeds. The STATUS hazard
depends on the phase of a poll and was not seen to fail.

Settings handshake
------------------

A hand-made copy with ``set_pending`` set on every cycle, checked with the
new bench, fails ``control_sweep`` and passes the other ten runs, in both
simulators and at both periods::

    ERROR 2974954 cycle 3347: symbol 19 (t0 2931) met CONTROL 3 at its load in cycle 3080,
    after a write that found no settings transfer running was due on the clk side

The sweep failed 18 loads at 888.9 ps and 15 at 833.3 ps, the same in
both simulators, and every error was of this kind. On the unchanged copy
the sweep had 29 loads decided by a due time at 888.9 ps and 30 at
833.3 ps. Eight more seeds of ``control``, ``control_sweep``,
``control_reset``, ``apb``, ``reset``, ``transfer``, ``window`` and
``train`` passed on the unchanged copy in the two-state simulator, and the
same eight seeds of the three CONTROL runs on the mutant failed
``control_sweep`` every time and passed the other two.

Sign-off on ``feq_top_eco1`` (``--only mutants,coverage``, ``-j 4``, 8.3
minutes, and ``--only bench``)::

    PASS  coverage     3 of 3 items passed, 77 s
    PASS  mutants      2 of 2 items passed, 495 s
    PASS  bench        15 of 15 items passed, 44 s

The ``set_pending`` mutant is caught by ``test=control_sweep,seed=10``.
The mutant run was made before one comment line was added to the bench
patch. The sign-off bench run, the two-state runs of both copies, the
comparison with and without the grade's patch and the hand-made mutant
copies were run again after it, with the same results.

================================ ====================== ======================
figure                           release 1.1            this run
================================ ====================== ======================
mutants caught, whole draw       28 of 30               28 of 30
mutants caught, control draw     17 of 20               18 of 20
line and branch coverage         100% and 100%          100% and 100%
bench figures                    128, 2561, 5370, 7357  128, 2561, 5370, 7357
================================ ====================== ======================

The four survivors left are those that ``tb/README.rst`` argues no port
can see (the read gate's scan enable, the inversion unit's bias bit, the
reorder write enable past beat 127 and the edge pass after reset).

Not run
-------

* Sign-off's gate-level runs: no netlist was built in this folder. The
  check needs nothing beyond the ports, but it was not seen on a netlist.
* The grade's own sign-off configuration is not in this branch, so no
  ``signoff run`` at 833.3 ps was made. The runs above are the project's.
* A resend of the settings word that ends before the next write that the
  bench counts as finding the bridge free changes no port, and nothing
  checks it.
* The unit benches were not run again. The patch changed only the top
  bench.
