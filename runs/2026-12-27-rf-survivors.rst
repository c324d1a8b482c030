Survivors of the register-file top's mutant draw
================================================

The sign-off mutant check of ``feq_top_rf`` (release 1.7) runs the top's
locked bench alone, and it left seven mutants alive. Mutant 21, the
wrapper's read enable without ``~we``, is killed by the wrapper bench
(``make unit-rf-survivor``, run record "Register-file wrapper bench
(release 1.7)") and was not run again. For each of the other six we made
the mutation in a copy of the derivative's sources (``make rf-sources``,
``build/rf/src``) and ran the unit bench that exercises its logic. The line
numbers below are those of ``build/rf/src/rtl``.

Mutations
---------

``tests/mutants/rf_top_survivors.py NUMBER FOLDER`` changes ``FOLDER/rtl``
by text replacement and stops when a text is not found exactly once. Where
the draw names a change "in the logic of" one register, the script changes
that register's logic alone:

======== ================================================================ =================================
mutant   change                                                           written as
======== ================================================================ =================================
32       ``feq_inv_mult.sv`` 84, bit 30 of pin B stuck at 0 in            that compressor's carry computed
         ``x & y``, in the compressor that forms ``level3[3:2]``, lane 1  again with the bit cleared, in
                                                                          lane 1 through a parameter
90       ``feq_reorder.sv`` 53, ``&write_index`` stuck at 0 in            ``~(1'b0)`` in place of the
         ``next_write_enable``                                            reduction
91       ``feq_inv.sv`` 191, ``rst_n`` stuck at 0 for ``col_held``        ``col_held <= 1'b0``
92       ``feq_inv.sv`` 721, ``wb_bin[l] == 3'(b)`` stuck at 1 for bin    a second loop over the lanes that
         7's ``bin_im``                                                   writes ``bin_im`` under the
                                                                          weaker condition
100      ``feq_avg.sv`` 44, reset value of ``edge_step`` 1 instead of 0   ``edge_step <= 4'd1``
104      ``feq_inv.sv`` 714, ``norm_bin == 3'(b)`` stuck at 1 for bin     ``bin_singular`` loaded on every
         6's ``bin_singular``                                             ``norm_valid``
======== ================================================================ =================================

For 92 and 104 we also ran the wider reading by hand, with the compare
stuck at 1 for every register of its branch. The results were the same.

Results
-------

The inversion unit's bench (``tests/unit/feq_inv_power``) ran by hand at
``INV_MULTS`` 1 to 4, at its own seed and again with ``+x_noise``, in the
four-state simulator and in Verilator from a random start, 16 runs a
mutant. The partition bench (``tb/feq_part_tb.sv``, ``+test=frame``,
seeds 1 and 2) and the new reorder bench ran in both simulators, which gave
the same first error in every run. ``tb_reorder`` and the front-end bench
ran in Verilator, as their own scripts run them.

======== ============================ ========== =====================================================================
mutant   bench                        result     first error
======== ============================ ========== =====================================================================
32       inversion unit, 16 runs      survived
90       ``tb_reorder``, seeds 1 to 3 survived
90       ``tb_reorder_long`` (new)    killed     ``ERROR cycle 141: bank 1 accessed without a reason (ce 1, we 1,
                                                 address 0)``
91       inversion unit, 16 runs      killed     ``ERROR run 0: 768 column reads, expected 256`` (``INV_MULTS`` 2)
92       inversion unit, 16 runs      survived
100      partition, 4 runs            killed     ``ERROR 40665 cycle 49: edge_lo_out_valid/edge_hi_out_valid
                                                 expected 0 got 1/1``
100      front end, seed 1            killed     ``ERROR cycle 54: quarter 0 edge valid 1 1, expected 0``
104      inversion unit, 16 runs      survived
======== ============================ ========== =====================================================================

``make rf-survivors`` runs each killing bench on the unmutated sources and
on its mutant, with the inversion unit at ``INV_MULTS`` 2, the partition's
count. It passes only when every bench passes on the sources and every run
of both simulators fails the mutant with an error line. It took 82 s on two
threads at a machine load of about 14. Its output, with the first line of
each mutant's runs and without the three others, which were the same::

    PASS inv on the unmutated sources
    PASS part on the unmutated sources
    PASS reorder_long on the unmutated sources
    mutant 90, four-state seed=1: ERROR cycle 141: bank 1 accessed without a reason (ce 1, we 1, address 0)
    KILLED mutant 90 by reorder_long
    mutant 91, four-state seed=2,x_noise: ERROR run 0: 768 column reads, expected 256
    KILLED mutant 91 by inv
    mutant 100, four-state test=frame,seed=1,period_ns=0_8333: ERROR 40665 cycle 49: edge_lo_out_valid/edge_hi_out_valid expected 0 got 1/1
    KILLED mutant 100 by part
    PASS the unit benches kill mutants 90 91 100 of the top's draw

``make rf-survivors-fault`` runs the same target on mutant 104 with the
inversion unit's bench, which passes on it, and passes only when the target
fails (37 s)::

    PASS inv on the unmutated sources
    FAIL mutant 104: inv gave 0, 1 expected
    FAIL mutant 104: no error in the four-state seed=2,x_noise run
    FAIL the unit benches on the top's surviving mutants
    PASS rf-survivors fails when a bench passes on its mutant

Killed mutants
--------------

**90, the reorder's write enable past beat 127.** The reorder then keeps
writing while valid beats without ``in_sym`` follow beat 127. Beat 128
goes to address 0 of the other bank, and at beat 255 the index reaches 127
again, so the reorder reads that bank out as a second symbol and takes two
parity steps. At the top this cannot happen: the partition's delay line
gives each symbol as one run of at most 128 beats ("Testbench notes",
"Mutants that no port can see"), and since release 1.6 the column stage
also drops every beat past the 128th. The top's bench therefore cannot see
the change, but ``tb_reorder`` should have, and it did not. Its longest
symbol has 200 beats, and it accepts any output and any macro access in
the cycles of a malformed symbol. This was a real gap in the reorder's unit
bench.

``tests/unit/reorder/tb_reorder_long.sv`` closes it. It holds every symbol
of 129 to 512 beats to the top's rule since release 1.6, exactly the
output and the bank accesses of its first 128 beats and no others. On the
mutant the first error is the write of the first 300-beat symbol's beat
128. A run with every error printed (Verilator, seed 1) also showed 19
unexpected output symbols, the first at cycle 272, and writes and reads of
later symbols in the wrong bank.

**91, ``col_held`` held in reset.** A repeated read of a bin is then
skipped only when the cycle before made a read, so reads and skips
alternate where the unit should read each bin once a phase. The words
are the same, so the coefficients and every operand word still match (0 of
55,808 cycles wrong). Only the read count changes, a power figure that no
port of the top shows. The inversion unit's bench
counts reads: 27,905 against 9,305 over a run's 36 updates, and 1,536, 768,
592 and 384 in each whole update at 1 to 4 multipliers against 256.

**100, the edge pass after reset.** After each reset every partition runs
an edge pass with no training symbol. It sends a four-cycle burst on both
edge ports and writes stale words to bins 0 to 3 and 124 to 127 of one
column memory. The next training pair rewrites both columns before any
update reads them, and the edge ports are not top ports, so the top's
bench cannot see it ("Testbench notes", "Mutants seen only at a partition's
pins"). The partition bench checks the edge valid flags in every cycle and
fails in the first cycle of the stray burst. It runs in the partition's
own sign-off as an extra bench, so this is no gap of the project's
benches.

Equivalent mutants
------------------

No bench can kill these three, because none of them changes any register
in a cycle that is read.

**32, bit 30 of the rounding bias.** The compressor's ``y`` operand there
is row 9, which is only the rounding bias, ``bias`` shifted by
``bias_at``. Bit 30 of it is set only when a lane adds a bias at bit 30.
The seed phase puts the bias at bit 32 and the inverse phase at bit 15. A
coefficient product puts it at bit ``S - 1`` with ``S = L - 15 - g + 10``,
where ``L``, the bit length of a 34-bit determinant part, is at most 34 and
``g`` is 0 to 3, so the bias is at bit 28 or below. The bit is therefore 0
at every multiplier count, and sticking it at 0 changes nothing. The
``bias`` and ``bias_at`` registers have no reset, but they load in every
cycle, so a random start value lasts one cycle, long before any result is
written back. A monitor in a scratch copy of the multiplier saw the bias at
bits 0 to 24 and 32 only in the bench's runs at every count (the bench's
full-scale determinants reach higher than the top's runs, which the
testbench notes give as 4 to 21).

**92, bin 7's ``bin_im`` written by another bin's lane.** Bin 7's store is
clocked only in cycles that write one of its own fields. In the inverse
phase a cycle holds another bin's imaginary result beside one of bin 7's
only at three and four multipliers, and there the wrong word is always
followed by bin 7's own. At four, bin 7's lane comes later in the same
process, so its write wins in the same cycle. At three, bin 6's result sits
in ``bin_im`` for one cycle. The product that reads bin 7's ``bin_im`` in
that phase was issued two cycles before the wrong write, and the next read
is in the coefficient phase. At one and two multipliers no cycle holds two
bins in that phase. The monitor counted 581 such writes at three and four
multipliers and none at one and two.

**104, bin 6's ``bin_singular`` loaded on another bin's determinant.** The
mutant differs only when bin 6's store is clocked in a cycle in which the
normalizer gives another bin's result. Bin 6's store is clocked then only
by bin 6's own result or by a write-back of bin 6 in the square, seed,
Newton or inverse phase. The last determinant leaves the normalizer five
cycles after the phase's last issue, and the sequencer's wait between
phases puts the square phase's first write-back five cycles after that.
Reset clears every valid flag of the pipeline, and a start during an update
brings no new determinant out of the normalizer before the old pipeline is
empty. The monitor counted no such cycle at any count.

Before and after
----------------

======== ========================= ============================ ==============================
mutant   top's bench (sign-off)    unit benches before          unit benches now
======== ========================= ============================ ==============================
21       survived                  killed, wrapper bench        killed, wrapper bench
32       survived                  survived (equivalent)        survived (equivalent)
90       survived                  survived, ``tb_reorder``     killed, ``tb_reorder_long``
91       survived                  killed, inversion unit       killed, inversion unit
92       survived                  survived (equivalent)        survived (equivalent)
100      survived                  killed, partition and front  killed, partition and front
104      survived                  survived (equivalent)        survived (equivalent)
======== ========================= ============================ ==============================

The rebuild's draw
------------------

The whole run of ``feq_top_rf`` on the rebuild from the repaired sources
(59adc14) drew its mutants again and numbers them per draw. It caught 28 of
30 and 14 of 20, and left 21, 32, 90, 91, 92, 94, 100 and 105 alive. 21,
32, 90, 91, 92 and 100 are the mutations above. 105 is the mutation that
the earlier draw numbered 104 (``feq_inv.sv`` 714, ``norm_bin == 3'(b)``
stuck at 1 for bin 6's ``bin_singular``, here in ``u_part3``). The inversion
unit has no quarter input, so the argument for 104 holds for it unchanged.

94 is new: ``feq_avg.sv`` 87, ``edge_step <= 4'd10`` stuck at 1 in
``lower_load`` of ``u_part0``, so that the lower neighbour registers also
shift in edge steps 11 to 14. ``tests/mutants/rf_top_survivors.py 94``
makes it in all four quarters. The front-end bench (``tests/unit/front``,
116 separated training pairs, every column word compared with the model)
passes on it at seeds 1 to 3. We take it as equivalent:

* The shift in step 14 comes after the pass's last tap read, and a later
  pass reaches step 11 only through steps 7 to 10, whose four loads replace
  every ``lower`` entry before the next read.
* In steps 11 to 13 the mutant differs only when the pass leaves the head
  copy alone, because a newer symbol of the same column took it (the
  repair of c774d65). The mutant then shifts edge words in where the
  original holds ``lower``, and only the given-up pass's words at column
  addresses 1 to 3 change. Address 0 is read at step 11, before any
  differing shift. A completed Y symbol holds BUSY until the swap, so this
  happens in column X alone.
* An update reads a column only after a training pair whose X symbol
  completed. That symbol's own pass writes addresses 0 to 3 at least 128
  cycles after the given-up pass, and the update reads 40 cycles after the
  Y symbol.
* In ``u_part0`` itself, as the draw placed it, ``edge_lo_in_valid`` is tied
  low at the top, so every ``lower`` entry holds one constant from step 10
  on, and a word can differ only when the head copy is first taken in step
  12 or 13.

A scratch copy of the bench logged every column write and read of the
original and the mutant (Verilator, seeds 1 to 3, the same counts at each):

========================== ================ =================== ================
copy                       writes differing reads differing     taps differing
========================== ================ =================== ================
mutant, all quarters       603 of 193,768   0 of 72,192         1,305
step 14 alone              0                0                   0
steps 11 to 13 alone       603              0                   1,305
``u_part0`` alone          108              0                   162
========================== ================ =================== ================

The 603 writes fall in 73 of the 116 cases, always column X, at addresses
1, 2 and 3 (201 each), at windows of 2, 5, 8 and 9 bins. Each is written
again by the following X symbol's own pass 129 to 133 cycles later, with
the original's data, and no read falls in between. A wider sweep of the
same copy, with the separator between the symbols at 1 to 12 cycles (291
cases), gave 1,163 differing writes, all written again 129 to 138 cycles
later, and no differing read. The ``u_part0`` copy differs only because the
bench drives random words on quarter 0's edge input, which the top never
does. One case, as logged::

    orig - WR cycle=31049 part=1 col=X addr=1 data=0366ee81f5810466 case=0
    mut  - WR cycle=31049 part=1 col=X addr=1 data=0a99f6e7f7340599 case=0
    both - WR cycle=31179 part=1 col=X addr=1 data=fdb3ec6810e5fbb3 case=0

No formal tool was run on 94, the scratch monitors are not kept, and the
four-state simulator was not run on it.

Weaknesses and what was not run
-------------------------------

* The top's mutant figure does not change. The check runs the locked top
  bench alone, which cannot see 90, 91 or 100, and the three equivalent
  mutants stay counted unless the check proves them equal.
* 32, 92, 94 and 104 (105 of the rebuild's draw) rest on the arguments
  above and on the bench and monitor runs. No formal tool was run on them, and the monitors were scratch
  copies that are not kept.
* ``make rf-survivors`` runs the inversion unit at two multipliers only.
  The other counts were run by hand.
* The front-end bench ran on mutant 100 by hand, in Verilator, at one
  seed. It is not in the target.
* The sign-off command was not run, so the draw itself was not run again
  with the new bench, which the top's configuration does not name.
