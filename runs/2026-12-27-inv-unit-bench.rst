Inversion unit bench on the power RTL
=====================================

The released unit bench of ``feq_inv`` did not build on the power copy,
which releases 1.4 to 1.6 are built from and release 1.7 inherits. Release
1.4's column read added two inputs, ``col_wr`` and ``col_wr_next``, that the
bench does not connect, and its own memory model gives noise in every cycle
without a read, where the macros hold the word of their last read. The run
record "Unit benches on the power copy" listed it as a miss and ran the
unit only behind a shim with the released ports and an output hold
(``make unit-power-held``), which ties both inputs low.

What changed
------------

We kept the released bench for releases 1.0 to 1.3 and brought a copy up to
the power unit's ports (``tests/unit/feq_inv_power``, whose README gives the
checks):

* The column memories are the source folder's own ``feq_sram_sp`` with its
  macro model, behind ``feq_avg``'s write stage and address multiplexer, and
  ``col_wr`` and ``col_wr_next`` come from that stage as they do in the
  partition. The bench writes both columns through the write port before
  each update instead of setting its own array.
* The unit's column inputs get noise outside the cycles where the schedule
  says that it takes a word, as the released bench gave noise outside the
  cycles after a read.
* Every check of the released bench stays, coefficients against the bench's
  own model included. Two are new: the words at both memory outputs in every
  issue cycle of the determinant and coefficient phases, which must be the
  bin that release 1.3 read for that cycle, and the specification's 256 column
  reads in a whole update.
* Two updates were added: one after a reset right after the read of bin 0,
  with the next pair written while both outputs still hold the old bin 0, and
  one started at once after ``done`` on the same columns, which keeps the
  released bench's back-to-back start now that the other updates wait for
  their writes.

No RTL changed. The derivative's ``feq_inv`` is the power copy's file, which
``make unit-inv-rf`` confirms before it runs::

    SAME rtl/feq_inv.sv as in the power copy
    SAME rtl/feq_inv_mult.sv as in the power copy
    SAME rtl/feq_inv_norm.sv as in the power copy
    DIFFERS rtl/feq_sram_sp.sv from the power copy

The derivative's runs therefore use the register file behind its two-port
wrapper as the column memories, and the power copy's the single-port SRAM.

Results
-------

Each count was linted and run at its own seed, with and without
``+x_noise``, in the simulator's four states and in Verilator from a random
start: 16 runs a target, about a minute each with two threads.

============= ========================================== ====================================
target        before                                     after
============= ========================================== ====================================
power copy    build fails (two inputs missing), passes   lint 4 of 4, runs 16 of 16 pass
              only behind the shim
derivative    not run                                    lint 4 of 4, runs 16 of 16 pass
faults        none                                       2 faults, 16 of 16 runs fail as
                                                         expected
============= ========================================== ====================================

::

    PASS power: the feq_inv bench at INV_MULTS 1 2 3 4
    PASS rf: the feq_inv bench at INV_MULTS 1 2 3 4

The power copy and the derivative gave the same log, line for line, in every
run. At ``INV_MULTS`` = 2::

    SUMMARY feq_inv INV_MULTS=2: 36 updates, 4608 bins checked, 0 errors
    SUMMARY column reads 9305 (256 a whole update, release 1.3 1536), operand words checked in 55808 cycles, 0 wrong

=============== ==================== ====================== ===================
``INV_MULTS``   reads a whole update release 1.3's reads    operand cycles
                                                            checked
=============== ==================== ====================== ===================
1               256                  3,072                  111,616
2               256                  1,536                  55,808
3               256                  1,040                  37,787
4               256                  768                    27,904
=============== ==================== ====================== ===================

The unit reads each bin once in each phase that reads, as the specification
states, and the words at its operands matched release 1.3's schedule in
every checked cycle, through both resets and with the start in the cycle of
the last column write.

Faults
------

``make unit-inv-fault`` applies two patches of ``tests/faults`` to a copy of
the power unit and runs each count once in both simulators::

    PASS the feq_inv bench fails every fault with the errors expected

``inv_read_pairs_bins`` compares the read address without its lowest bit,
so every odd bin takes its even neighbour's words. All three kinds of error
appear in every run, and 33 of the 36 updates have wrong coefficients (the
rest hold only singular bins)::

    ERROR cycle 325: column words at the unit x 32d5f011d860290a y b51ab24a78acfc53, expected bin 1 x 19c3779dd6bbe8a3 y 97f365b16640ccd5
    ERROR run 0: 128 column reads, expected 256
    ERROR run 0: 64 of 128 bins wrong

``inv_read_ignores_writes`` keeps ``col_held`` and ``col_rd_addr`` through
reset and drops the write term. Only the update after the reset that follows
the read of bin 0 (run 34) is wrong in Verilator::

    ERROR cycle 97888: column words at the unit x 1a21f8e11ae323a6 y c5c31bcbeadd1bbd, expected bin 0 x 040000000000f800 y 0000fe0000000000
    ERROR run 34: 255 column reads, expected 256
    ERROR run 34: 1 of 128 bins wrong

In four states the record also starts unknown, so run 0 fails too, with
321 to 328 cycles with an unknown control output. At ``INV_MULTS`` = 4 in four states, run
34's coefficients came out right because the old and the new bin 0 were both
singular, and only the operand words and the read count showed the fault.
The target therefore expects the read count line.

Not covered
-----------

* A column write during an update. The partition drops a training symbol
  that starts during an update, and the released unit takes a word of the
  write address when a read meets a write, which the bench's model does not
  predict. The read that ``col_wr_next`` forces in a write cycle is
  therefore never exercised, here or in the column read bench.
* A start pulse during a running update, and ``scan_en``, which stays at 0.
  The released bench ran neither.
* The released bench still fails to build on the power copy in ``make
  unit-power``, by design, since it serves releases 1.0 to 1.3.
