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
  the grade and 4 new ones at 0.8333 ns. ``make bench-eco2`` runs it, and
  ``make unit-eco2`` runs the top's unit benches on the ECO 2 copy.

New cases on the release 1.2 copy
---------------------------------

We made the copy with the ECO 1, grade and ECO 2 model and bench patches
but without ``eco2_1_rtl.patch``, and ran the ECO 2 design's runs on it with
no error limit. Every failing point of the sweeps is a D1 symbol, and the
points that fail are exactly those where the meaning rule differs from
release 1.2:

=============== ============ ================================================================
run             points fail  where
=============== ============ ================================================================
``hold_train``  256 of 273   HOLD first held 1 to 256 cycles after X's load: release 1.2
                             holds X's or Y's phasor for D1
``hold_long``   577 of 795   1 to 129, 1 to 300 and 1 to 148 cycles after the long symbol's
                             first load; none for the symbol whose 129th beat comes 21 cycles
                             after its 128th, which is well-formed at that load
``hold_cut``    0 of 499     a cut symbol makes no load in either release
``hold_reset``  41 of 247    ``apb_rst_n`` after a training symbol's load, HOLD held 40 to 0
                             cycles before D1's load
=============== ============ ================================================================

Some lines, with the sweep's note for the point::

    NOTE HOLD sweep: symbol 41, HOLD held from cycle 5816, 1 cycles after the load in cycle 5815
    ERROR 5174626 cycle 6210: symbol 41 (t0 5921) beat 0: bin 0 X I expected -46 got -63
    NOTE HOLD sweep: symbol 254, HOLD held from cycle 77951, -40 cycles after the load in cycle 77991
    ERROR 65105562 cycle 78130: symbol 254 (t0 77841) beat 0: bin 0 X I expected -28 got -13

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

``make bench-eco2``, in the two-state simulator and in Verilator: all 15
runs and the 4 partition bench runs pass, with ``cycles_per_symbol 128``,
``update_cycles 2561`` and the peak window from 5,039 to 6,902 ns, as in
release 1.2. Every sweep point was judged and no load was left with two
outcomes:

=============== ======== ==================================================================
run             points   notes
=============== ======== ==================================================================
``hold_train``  273      128 training loads kept a phasor without meaning under HOLD, and
                         256 own phasors were loaded under HOLD after one
``hold_long``   795      1,112 loads of long symbols, whose output is undefined, and 577
                         own phasors loaded under HOLD after one
``hold_cut``    499      499 cut symbols, 483 held loads
``hold_reset``  247      41 own phasors loaded under HOLD after ``apb_rst_n``
=============== ======== ==================================================================

Three more seeds of the four sweeps and of ``control``, ``control_sweep``,
``control_reset``, ``train`` and ``reset`` pass, and the sweeps also pass
at 0.8889 ns. ``make unit-eco2``: ``tb_cpe``, ``tb_apb``, ``tb_reorder``
and ``tb_top`` pass with 3 seeds each, ``tb_cpe`` with 2,558 sweep points
judged.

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
through the CONTROL and sweep runs and ``tb_cpe``:

====================================== ================================= ========
change                                 top runs that fail                tb_cpe
====================================== ================================= ========
HOLD keeps only on a bad load          all 7                             fails
the 129th beat never marks a load      ``hold_long``                     fails
the mark cleared by ``rst_n``          ``control_reset``, ``hold_reset`` fails
====================================== ================================= ========

Unclear in the specification
----------------------------

* Phasor meaning, Class of a load: a long symbol whose 129th beat comes
  after ``t + 20`` is well-formed at its first load, but the class of its
  later loads (256 beats or more) is not given. The bench sends no such
  symbol.
* Malformed input: only a malformed symbol's output is said to be
  undefined. Whether a long symbol's beats past the 128th count as a symbol
  for the training control, a bank swap or the reorder parity is not said.
  The bench sends long symbols only with no update running and no X symbol
  held, and never as training symbols.
* Phasor meaning, Loads: "the symbol's own phasor" of a long symbol is not
  defined beyond the pilot sums. The bench takes the first load's phasor
  from the first 128 beats, which the symbol with its 129th beat at
  ``t + 21`` checks, and does not compute later ones.
* Resets: a symbol that the ``clk`` side ignores after ``rst_n`` is said
  to give no output, but not that it makes no load. The bench assumes none,
  as the release benches did. The sweeps place D1 after the accept bound.

Not run
-------

* Sign-off's bench, coverage and mutant checks on ``feq_top_eco2``: its
  configuration is not in this branch yet.
* Gate-level runs: no netlist of the ECO 2 top was simulated.
