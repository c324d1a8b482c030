ECO 3: model and bench
======================

ECO 3 (release 1.6) makes the top take at most 128 beats of a symbol and
drop the rest at the column stage, sets STATUS.LONG when a beat is dropped,
and reads ID 0x46455103 (interface specification, Long symbols). The model
and bench patches were written from that section, before the RTL patch was
applied, and were first run on the power copy without it, where the new
cases must fail. The RTL patch was then applied and the same runs made on
the ECO 3 copy.

* ``eco/eco3_2_model.patch`` gives the model the status word with LONG, the
  ID, the drop (a long symbol is its first 128 beats, and its first dropped
  beat sets LONG), one load for a long symbol and the class of that load
  from the cycle of its first dropped beat.
* ``eco/eco3_3_bench.patch`` changes the top bench and the unit benches
  ``tb_top``, ``tb_apb`` and ``tb_cpe``, and adds the clock gate to
  ``tb_apb``'s file list, without which it did not build on the power copy
  either. The bench notes (Long symbols) describe the cases.
* ``make bench-eco3`` and ``make unit-eco3`` run them on the copy.

Twelve runs
-----------

Sign-off's design check allows 12 runs, and release 1.5 has 12, which all
stay as they are in ``designs/feq_top_eco3.json``. The long-symbol cases
therefore run in ``hold`` after its four sweeps, as ECO 2 put its sweeps
into one run. Each group can still be run alone (``+test=long_lengths`` and
the others, or ``+test=long`` for all), outside the design file.

The first version of the status transfer sweep waited for each setup
symbol's output before the next reset. Sign-off then timed the 12 runs at
41.4 s, with ``hold`` at 15.6 s::

    PASS  bench        16 of 16 items passed, 651 s
            note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow

Those outputs are lost in the reset anyway, so the sweep now waits only
until the status has settled, which took it from 106,163 to 78,153 cycles.
Two later sign-off runs of that version timed the 12 runs at 28.7 s and
38.0 s, with ``hold`` at 9.0 s and 14.5 s and release 1.5's ``transfer`` at
11.4 s and 13.6 s (ECO 2: 22.7 s in all, ``hold`` 6.8 s). Other jobs kept
the machine at a load of 11 to 14 throughout, so the seconds are rough.

ECO 3 copy
----------

``make bench-eco3`` in the two-state simulator: all 12 runs pass, with
``cycles_per_symbol 128``, ``update_cycles 2561`` and the peak window from
5,039 to 6,902 ns, as in release 1.5. ``hold`` also passes with seeds 101,
102 and 103 and in four states, and ``+test=long`` at 0.8889 ns (seed 201).
``make unit-eco3``: ``tb_cpe``, ``tb_reorder``, ``tb_apb`` and ``tb_top``
pass with 3 seeds each. No run showed the RTL departing from the interface
specification. What the runs count:

================================================= ==========================
check                                             count
================================================= ==========================
HOLD sweep points judged against the table        496 (65, 194, 110, 127)
long-symbol cases, LONG read before and after     19, 38 reads
symbols over 128 beats taken, each judged at the  290
output unless lost in a reset
answered STATUS reads with LONG compared          133, 89 of them set
status transfer sweep                             138 points, 1,091 reads of
                                                  the old word, 464 of the
                                                  cleared word, 329 refused
``tb_cpe``: ``beat_full`` compared, seed 1        1,322,546 cycles, 1,094 long
                                                  symbols
``tb_top``: beats past the 128th, seed 1          2,087, none at a partition
``tb_apb``: STATUS reads held to the history      1,933, 5 of them settled
                                                  reads of LONG
================================================= ==========================

The ``hold`` line of the run::

    NOTE long cases: 19 run, 290 symbols longer than 128 beats, 38 STATUS reads with LONG asserted by the case, 133 reads with LONG compared, 89 of them set
    NOTE status transfer sweep: 138 points, 1091 reads of the word from before the reset, 464 of the cleared word, 329 refused

Bad inputs
----------

We made the copy with every patch but ``eco3_1_rtl.patch``, that is the
power copy's RTL under the ECO 3 model and benches, and ran everything on
it with no error limit. ``apb``, ``reset`` and ``hold`` fail, the other
nine runs pass:

=========================== ====== =====================================================
run or group                errors where
=========================== ====== =====================================================
``apb``, ``reset``          6, 2   ID reads: ``expected 46455103, got 46455102``
``hold``                    3,163  1,963 fields of symbol 847, the data symbol after
                                   the 300-beat symbol whose second load met BYPASS;
                                   1,091 reads of the status transfer sweep; LONG in 72
                                   background reads and in the cases' reads; 3 ID
                                   reads
``long_lengths``            14     LONG clear in the reads after the four symbols and
                                   in background reads
``long_training``           77     the same after the nine cases
``long_inserted``           8      the same
``long_reset``              10     LONG, and the ID in the first cycle after a reset
``long_status``             1,091  ``read 00010000, expected the word from before the
                                   reset 00010010``
``long_start``              0      passes: LONG reads 0 there anyway
=========================== ====== =====================================================

On that copy ``tb_top`` fails 7,731 checks (7,712 ``partition N took beat
N of symbol N``, 17 STATUS, 2 ID). ``tb_apb`` and ``tb_cpe`` cannot be built
against units without the new pins, so they were run with those pins left
open (in ``build/`` only): ``tb_apb`` fails 104 ID reads, 1,656 reads that
match no status in its history and the two settled reads that expect LONG
set, ``tb_cpe`` fails ``beat_full`` in 1,118,412 cycles and 577 of its 2,558
sweep points.

The power copy already gives a long symbol's first 128 beats at the output
and in training, so neither fails there. Four one-line faults of the ECO 3
RTL (in ``build/`` only) cover the rest:

===== ============================================= ==================================== ==================
fault change                                        top bench                            unit benches
===== ============================================= ==================================== ==================
F1    beats without ``in_sym`` before the start     ``long_start`` (LONG set before the  ``tb_top``: 5
      count as dropped                              start) and 7 of the 12 runs          STATUS reads
F2    ``beat_full`` one beat late, so the 129th     ``long_lengths``, ``long_training``, ``tb_cpe``: 8,263
      beat is taken                                 ``long_status`` (LONG),              ``beat_full``;
                                                    ``long_inserted`` (output),          ``tb_top``: 7,784
                                                    ``hold``'s long sweep
F3    the class of a load ignores dropped beats     ``hold``'s long sweep,               ``tb_cpe``: 577
                                                    ``long_inserted``                    sweep points
F4    LONG taken to the APB side apart from its     ``long_status`` (21 reads of a       ``tb_apb``: 17
      word                                          mixed word) and ``hold``
===== ============================================= ==================================== ==================

No bad input made a long X or Y symbol change a training decision or a
bank swap, so those checks have not been seen to fail.

Sign-off
--------

``signoff run signoff/feq_top_eco3.toml --only lock,design,bench,mutants
-j 3`` on the configuration as it first stood: lock, design and bench
pass, and the mutant check cannot start, because the twin bench of that
configuration failed with no mutant on::

    PASS  bench        16 of 16 items passed, 651 s
    ERROR mutants      0 of 1 items passed, 678 s
            error run: with no mutant on, run test=update,seed=1,period_ns=0.8333 of feq_top_twin_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR cycle 953: ports differ: apb_prdata

The twin compares every port with release 1.3's top in every cycle, and
its ``update`` and ``cut`` runs read ID, which ECO 3 changes: 12 cycles of
``apb_prdata`` differ, one access phase. Release 1.3's top is therefore no
twin of the ECO 3 top, and the configuration no longer names that bench.
The mutant check on the configuration without it judges this bench alone:

======== ======================= ========== ===
draw     caught                  bar        set aside or proved equal
======== ======================= ========== ===
all      29 of 30 (96.7%)        26         4 proved equal
control  15 of 20 (75%)          14         3 proved equal, 1 set aside
======== ======================= ========== ===

One mutant fell on a line that ECO 3 changed, the column stage's accept
term without the drop stuck at 0 (caught by ``control_sweep``), and none on
``beat_full``, ``drop_seen`` or LONG, so the hand-made faults above are the
evidence for that logic. The six survivors are all outside the ECO 3
change:

======== ============================================================ ==========================================
mutant   change                                                       reason
======== ============================================================ ==========================================
32       ``feq_inv_mult.sv`` line 84, bit 30 of ``x & y`` stuck at 0  the grade's survivor, in the bench notes
90       ``&write_index`` stuck at 0 in ``feq_reorder.sv`` line 53    the reorder would write past beat 127; no
                                                                      beat past the 128th reaches it now
91       ``col_held`` held in reset, ``feq_inv.sv`` line 191          changes only the column read count, as in
                                                                      the twin bench record
92, 104  a store's bin compare stuck at 1 inside its gated register   the gate enable keeps the right compare,
         (``feq_inv.sv`` lines 721, 714)                              so it matters only if another bin is
                                                                      written in a cycle that clocks this store
100      ``edge_step`` reset value, ``feq_avg.sv`` line 44            no port shows it, as in earlier draws
======== ============================================================ ==========================================

No stimulus at the ports reaches 92 and 104 that we found, so no test was
added for them.

Not run or not checked
----------------------

* Coverage, gate-level runs and every check after them. The ECO 3 top has
  not been synthesized in this branch.
* Another draw of mutants (``--seed``), which might put more of them into
  the ECO 3 logic.
* A long symbol whose beat 0 comes before the accept bound after a reset.
  Its output is whole or absent, so whether it sets LONG shows only at the
  output, and the bench refuses to send one.
* A gap inside the first 128 beats of a long symbol. Gaps after the 128th
  beat are in the long sweep only (19 and 20 idle cycles).
* The unit benches name the new pins ``beat_drop`` and ``beat_full`` after
  the specification's column stage table. The compiler's missing-pin
  warnings on the unchanged benches gave the same names.
