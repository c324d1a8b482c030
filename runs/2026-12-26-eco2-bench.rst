ECO 2: model and bench
======================

ECO 2 makes CPE_HOLD keep only a phasor with meaning (interface
specification, Phasor meaning). The model and bench patches were written
from that section, before the RTL patch was read, and were first run on a
copy of the grade's sources without the RTL patch, where the new cases must
fail. The RTL patch was then merged and the same runs made on the ECO 2
copy.

* ``eco/eco2_2_model.patch`` gives the model the register's meaning mark and
  the class of a load. ``select_phasor`` and ``load_phasor`` take the class
  as an optional argument, and without it they keep the release 1.2 rule.
* ``eco/eco2_3_bench.patch`` changes the top bench and the unit benches
  ``tb_cpe`` and ``tb_apb``. The bench notes (Phasor meaning) describe how
  the top bench keeps the register's states and places HOLD in an exact
  cycle.
* ``designs/feq_top_eco2.json`` names the ECO 2 copy, with the 11 runs of
  the grade and the new run ``hold`` at 0.8333 ns. ``make bench-eco2`` runs
  it, and ``make unit-eco2`` runs the top's unit benches on the ECO 2 copy.

One run for the HOLD sweeps
---------------------------

The first version had four sweep runs (``hold_train``, ``hold_long``,
``hold_cut``, ``hold_reset``), 15 runs in all, and sign-off's design check
failed on it::

    bench/runs: 15 runs (at most 12)

All 11 release 1.2 runs stay, so the four sweeps became one run, ``hold``,
which starts up once and makes them in turn. Between sweeps it sends data
until no update runs and no X symbol is held, the reset sweep comes last,
and each sweep's points and kinds of load are counted on their own and
judged at the end. The single sweeps stay selectable with their old names.

With every cycle swept, sign-off's bench check then passed but timed the
runs at 44 s together, against the 40 s that it asks for, with ``hold``
alone at 23.9 s. Its Verilator build runs these benches about 2.3 times
slower than ``make bench-eco2`` does (``hold`` 21.6 s against 9.7 s, the
same run side by side). The sweep now takes every cycle within 8 cycles of
a load and every 16th cycle between loads, where the table gives one
outcome (every 4th in the short reset window). ``+sweep_stride=1`` gives
the dense sweep back.

=========================== ============== =============== ===============
figure                      four runs      ``hold``, dense ``hold``
=========================== ============== =============== ===============
runs in the design file     15             12              12
sweep points                1,814          1,814           495
sweep cycles                986,225        986,975         284,599
sweep time, make bench-eco2 9.3 s          7.6 s           4.1 s
sweep time, sign-off        not run        23.9 s          6.8 s
all runs, sign-off          not run        44 s            22.7 s
=========================== ============== =============== ===============

The machine was loaded by other jobs during every timing, so the seconds
are rough.

New cases on the release 1.2 copy
---------------------------------

We made the copy with the ECO 1, grade and ECO 2 model and bench patches
but without ``eco2_1_rtl.patch``, and ran the ECO 2 design's runs on it with
no error limit, in the two-state simulator and in Verilator. ``hold`` fails
in both, on the same points. Every failing point is a D1 symbol, and the
points that fail are exactly those where the meaning rule differs from
release 1.2:

=============== ============ ================================================================
sweep           points fail  where
=============== ============ ================================================================
training pair   48 of 65     HOLD first held 1 to 256 cycles after X's load: release 1.2
                             holds X's or Y's phasor for D1
long            100 of 193   1 to 129, 1 to 300 and 1 to 148 cycles after the long symbol's
                             first load; none for the symbol whose 129th beat comes 21 cycles
                             after its 128th, which is well-formed at that load
cut             0 of 110     a cut symbol makes no load in either release
reset           17 of 127    ``apb_rst_n`` after a training symbol's load, HOLD held 40 to 0
                             cycles before D1's load
=============== ============ ================================================================

The dense sweep failed on 256 of 273, 577 of 795, 0 of 499 and 41 of 247
points, over the same ranges. Some lines, with the sweep's note for the
point::

    NOTE HOLD sweep: symbol 41, HOLD held from cycle 5816, 1 cycles after the load in cycle 5815
    ERROR 5174626 cycle 6210: symbol 41 (t0 5921) beat 0: bin 0 X I expected -46 got -63
    NOTE HOLD sweep: symbol 1309, HOLD held from cycle 228665, -40 cycles after the load in cycle 228705
    ERROR 190695539 cycle 228844: symbol 1309 (t0 228555) beat 0: bin 0 X I expected -17 got -21

Three release runs also fail there, where the outcome changes (listed
below): ``control`` from symbol 37 on, ``apb`` on its 6 ID reads and
``reset`` on its 2::

    ERROR 4292995 cycle 5152: symbol 37 (t0 4863) beat 0: bin 0 X I expected 7 got 8
    ERROR 95217 cycle 114: APB read of 000: expected 46455102, got 46455101

``tb_cpe`` cannot be built against the release 1.2 unit, which lacks the
beat inputs. We ran it on that unit behind a wrapper with the new ports
left open (in ``build/`` only). 961 of its 2,558 sweep points fail, which is
the table's count (256 for the pair, 128 for the lone training symbol, 129,
300 and 148 for the long symbols), and 22 loads of its random section::

    ERROR cycle 357115: symbol 1874 sent 3ffeff2dfa0c3fb9, the phasor meaning rule gives c000000200013fff (symbol 1874's own)

``tb_apb`` fails its 103 ID reads there (``read of 000 gave 46455101``).

ECO 2 copy
----------

``make bench-eco2``, in the two-state simulator and in Verilator: all 12
runs and the 4 partition bench runs pass, with ``cycles_per_symbol 128``,
``update_cycles 2561`` and the peak window from 5,039 to 6,902 ns, as in
release 1.2. Every sweep point was judged, no load was left with two
outcomes, and every sweep met its kinds of load::

    NOTE HOLD sweep: training pair, 65 points from symbol 2
    NOTE HOLD sweep: long, 193 points from symbol 265
    NOTE HOLD sweep: cut, 110 points from symbol 846
    NOTE HOLD sweep: reset, 127 points from symbol 1177
    NOTE HOLD sweep: 495 points, 495 judged against the phasor meaning rule

=============== ======== ==================================================================
sweep           points   loads met
=============== ======== ==================================================================
training pair   65       24 training loads kept a phasor without meaning under HOLD, and
                         48 own phasors were loaded under HOLD after one
long            193      261 loads of long symbols, whose output is undefined, and 100
                         own phasors loaded under HOLD after one
cut             110      110 cut symbols
reset           127      17 own phasors loaded under HOLD after ``apb_rst_n``
=============== ======== ==================================================================

``hold`` also passes with seeds 101, 102 and 103, at 0.8889 ns (seed
201), and dense (``+sweep_stride=1``), where all 1,814 points are judged.
The single sweeps pass alone. Earlier, with the four runs, three more seeds
of ``control``, ``control_sweep``, ``control_reset``, ``train`` and
``reset`` passed as well. ``make unit-eco2``: ``tb_cpe``, ``tb_apb``,
``tb_reorder`` and ``tb_top`` pass with 3 seeds each, ``tb_cpe`` with
2,558 sweep points judged.

Release 1.2 runs on the ECO 2 copy
----------------------------------

We compared the NOTE, FIGURE and BENCH lines of the 11 release runs on the
grade's copy with those on the ECO 2 copy, in both simulators. Eight runs
print the same lines. The differences:

===================== ================================================================
run                   difference
===================== ================================================================
``control``           Changed outcome. HOLD lands after the load of a training symbol
                      that the update drops. Release 1.2 holds that symbol's phasor for
                      the data after it, and ECO 2 loads the next data symbol's own
                      (symbol 37) and holds that: 28 held loads and 1 own loaded under
                      HOLD, against 29 held.
``apb``, ``reset``    Changed outcome. ID reads 0x46455102. Neither prints its reads,
                      so their lines are the same.
``control_sweep``     31 open loads decided by a due time, against 30. The bench now
                      counts a write as landed from the last ``clk`` edge at or before
                      its due time, since it lands at an edge. This is a bench change,
                      not an outcome.
all CONTROL runs      One more NOTE line with the meaning counts.
===================== ================================================================

The unit benches change in two places. ``tb_apb`` expects the new ID.
``tb_cpe`` keeps its arithmetic sections, which run with CONTROL 0 and
without beats, but its random CONTROL section now drives symbols of every
class at the column stage and starts each round with a reset, because the
class of a load without beats is not defined.

Checks of the new runs
----------------------

Three hand-made copies of the ECO 2 unit (in ``build/`` only) were run
through all 12 runs in the two-state simulator, and earlier through
``tb_cpe``. The sweep column names the sweep in which ``hold`` first fails:

====================================== =================================== ============= ========
change                                 runs that fail                      sweep         tb_cpe
====================================== =================================== ============= ========
HOLD keeps only on a bad load          the three CONTROL runs and ``hold`` training pair fails
the 129th beat never marks a load      ``hold``                            long          fails
the mark cleared by ``rst_n``          ``control_reset``, ``hold``         reset         fails
====================================== =================================== ============= ========

Two hand-made copies of the bench show that the run's own checks fail. With
no data between the sweeps, the long sweep starts while the last training
pair's update runs::

    ERROR 31931056 cycle 38319: stimulus: training still under way after the data that separates two sweeps

With the cut sweep's symbols made 128 beats long, 48 of its 112 points fail
on the table and the kind check reports the sweep::

    ERROR 239126101 cycle 286963: the cut sweep met no cut symbol

Sign-off function checks
------------------------

We ran sign-off's lock, design, bench, coverage and mutant checks on the
ECO 2 design file with a configuration that was not committed. It names the
locked limits of ``feq_top_eco2`` and the ECO 2 synthesis (``make
synth-eco2``). All five passed::

    PASS  bench        16 of 16 items passed, 105 s
    PASS  coverage     3 of 3 items passed, 107 s
    PASS  mutants      2 of 2 items passed, 479 s
    SIGNOFF PARTIAL try_eco2 (not signed off): 5 passed; not run: gatesim, ...

============================ ================ ================
figure                       ``feq_top_1200`` ECO 2
============================ ================ ================
runs, sign-off's time        11, 18.2 s       12, 22.7 s
lines, branches              100%, 100%       100%, 100%
mutants caught, all          28 of 30         28 of 30
mutants caught, control      18 of 20         18 of 20
============================ ================ ================

The four survivors are the grade's, with the same changes: the read clock
gate's ``SE`` in ``feq_clock_gate.sv`` line 9, bit 30 of the rounding bias
in ``feq_inv_mult.sv`` line 84, ``&write_index`` in ``feq_reorder.sv`` line
53 and the ``edge_step`` reset value in ``feq_avg.sv`` line 42. The bench
notes argue each of them. The last one is number 100 in this draw and 101 in
the grade's, because the draw is numbered in order. Both draws hold 57
mutants with their replacements, and 54 are the same. Two more are the same
changes at lines of ``feq_cpe.sv`` that ECO 2 moved. The last is the
grade's mutant on the phasor register's load (the HOLD condition of
``phasor_y_re``, caught), whose expression ECO 2 replaced, so this draw put
one in ``feq_ctrl.sv`` instead (caught). This draw has no mutant in the
logic that ECO 2 adds or in the register's load, so it says nothing about
them. For that logic the evidence is the three hand-made copies above.

Unclear in the specification
----------------------------

The interface specification now states the class of a long symbol's later
loads, the pilots that each load's phasor comes from, and that symbols the
``clk`` side does not accept make no load. The bench still sends no long
symbol with two loads after a gap, and does not compute the phasor of a
long symbol's later loads, which it keeps as unknown. One point stays open:

* Malformed input: only a malformed symbol's output is said to be
  undefined. Whether a long symbol's beats past the 128th count as a symbol
  for the training control, a bank swap or the reorder parity is not said.
  The bench sends long symbols only with no update running and no X symbol
  held, and never as training symbols.

Not run
-------

* The sign-off checks beyond the five above on ``feq_top_eco2``, gate-level
  runs included: its configuration is not in this branch, and no netlist
  of the ECO 2 top was simulated.
* The sign-off mutant check with another draw (``--seed``), which might put
  mutants into the logic that ECO 2 adds.
* Other seeds of the release runs since the sweeps became one run. Their
  code did not change.
