Clock gating of the power copy
==============================

The power copy's register banks now load through clock gates of their own
(``lp/lp_3_gating.patch``, on top of the column read patch and the bin store patch): 39 gates in a
partition and 4 at the top, each with the load condition of its bank in
release 1.3 and open in reset where its flops have one. The specification's
section Power recovery, Clock gating, lists them. Both levels' netlists
prove equal to the reference copy (release 1.3 with the column read) with
each gate taken as its flops' load enable, and the locked benches pass on
the copy in the simulator's two- and four-state runs and in Verilator.
Nothing was laid out or measured for power in this run.

Synthesis
---------

Both levels were synthesized by the power copy's own rules
(``make synth-lp``) at 833.3 ps. Release 1.3's figures are those of its own
build (the grade's partition and the ECO 2 top).

========================= ============ ============ ============ ============
figure                    partition    partition    top          top
                          1.3          1.4          1.3          1.4
========================= ============ ============ ============ ============
standard cells            28,563       26,841       14,559       14,641
cell area (um2)           4,097.0      3,839.7      2,108.2      2,113.2
flops                     4,860        4,861        3,191        3,191
clock gates               10           49           10           14
flops behind a gate       0            3,177        2,202        2,258
worst slack (ps)          -88.1        -46.4        -55.3        -46.9
total negative slack (ps) -9,520       -1,854       -1,571       -1,960
========================= ============ ============ ============ ============

The partition loses 1,722 cells and 6% of its cell area, because a gated
bank needs no hold multiplexer. Slack in synthesis is by ideal clocks and
fan-out wires and moves by tens of picoseconds between runs of unrelated
changes, so these figures say nothing yet about closure.

Proof
-----

``make lp-proof`` ran on both levels at three threads. The equivalence
checker's lines are kept in ``tools/README.rst`` (Gating proof).

======== ========== ====== ========
level    verdict    wall   memory
======== ========== ====== ========
feq_part equal      86.6 s 1.3 GB
feq_top  equal      36.3 s 0.7 GB
======== ========== ====== ========

Two earlier forms of the patch did not decide, and the patch was changed
for both.

* With each bin's store and each coefficient field declared inside its
  generate block, the flops took new names. The partition's proof ended at
  exit 2 after 122 s, with 1,151 registers without a partner and the
  coefficient SRAMs' write data undecided. The registers now keep release
  1.3's names (``store_re[b]``, ``coef_wr_data``), written from one block a
  gate, which Verilator's lint calls multi-driven. That warning is waived at
  the declarations.
* With ``feq_cpe``'s stage 21 register on a gate of its own, the top's
  proof left 297 points of the phasor datapath undecided (exit 2, 58 s),
  where the same copy without that change proved in 18 s. That register
  stays behind the unit's data gate with its load enable, which costs 64
  flops clocked in 12 cycles a symbol.

Checks seen to fail
-------------------

* ``make lp-proof-fault``: on the copy with the gate of ``u_rot.phasor_next``
  closed in reset the proof finds a difference at ``out_data`` in 43 s and
  names ``u_rot.u_next_gate`` as the cell to mend. The locked benches pass
  on that fault in the two- and four-state runs (20 of 20 each), since the
  first phasor always reaches ``phasor_next`` before the rotator reads it.
* ``make gating-report-fault``: the report on the partition's netlist with
  the delay line's head gate cut to seven flops and one flop written twice
  ends ``GATING FAIL`` with both lines
  (``gate u_delay.u_head_gate.u_icg clocks 7 flops and no macro, under 8``,
  ``instance u_rot.out_data[0]$_DFF_P_ appears 2 times``).

Function
--------

========================================== ====================================
run                                        result
========================================== ====================================
``make bench-lp``, two-state               20 of 20 runs pass (12 top, 8 partition)
``make bench-lp``, four-state              20 of 20 pass
``make bench-lp``, Verilator               20 of 20 pass (611 s, build included)
sign-off ``lock,design,bench``, partition  3 of 3 pass, bench 15 of 15
sign-off ``lock,design,bench``, top        3 of 3 pass, bench 16 of 16
``make unit-lp`` (column read bench)       4 of 4 runs pass in each simulator
``make check-xprop-lp``                    XPROP PASS at both levels
``make check-cpe-path-lp``                 24 cycles at most, budget 24
``feq_inv`` unit bench, 1 to 4 lanes       PASS each, 4,352 bins, 0 errors
                                           (gated copy before the column read)
========================================== ====================================

The column read bench compares ``u_inv``'s operand words, start, done and
coefficient writes with release 1.3's in every cycle, over a reset at every
cycle of an update, so it also covers the sequencer, store and coefficient
gates there.

Not run
-------

* No layout. The gates' enable timing, the clock tree through 49 gates
  (eight of them clock 8 to 12 flops, which the tree builder may leave
  without a tree) and the scan shift through gated flops are untested.
* No power figure. The breakdown of release 1.3 expects 4.3 mW a partition
  from gating.
* The unit benches of ``tests/unit/back`` and ``tests/unit/front`` build
  the released RTL, whose unit ports have no ``scan_en``, and were not run
  on the copy. ``feq_inv``'s unit bench has no pins for the column read's
  ``col_wr`` and ``col_wr_next``, so it ran on the gated copy before the
  column read was merged, and not on the final copy.
* The gating of ``feq_inv``'s three-lane form (``column_previous`` and the
  coefficient assembly) is not written; only the two-lane form is built.

Bin stores on eight clocks
--------------------------

The first gated copy kept ``feq_inv``'s six bin store arrays and wrote each
bin from its own gated block, so one array had eight write clocks. Synthesis
and the proof took it, but sign-off's reading of the RTL left four of them
as memories (``$mem_v2``) that its flop mapping could not take, and the
partition's rtl check stopped there. Each bin's registers are now declared
in the bin's own block and read through wire arrays. That restructure is a
patch of its own, ``lp/lp_2_stores.patch``, ahead of the gating, so the
gating proof compares registers of the same names. With the registers
renamed inside the gating patch instead, the proof left 1,191 registers
without a partner and gave no answer.

