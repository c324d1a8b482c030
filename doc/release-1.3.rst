Release 1.3
===========

Westbury-FEQ 1.3 is the 1,200 MHz grade with spare cells at both levels and
ECO 2, the phasor meaning rule, made on the top in metal alone. The
partition is ``feq_part_spares``, the grade's partition with 45 spare
groups. The top is ``feq_top_eco2``, the spares top ``feq_top_spares`` with
the fix placed on 66 of its 624 spare cells and only the changed nets routed
again. Outline, pins, pin order, partition placement, clocks, modes, port
budgets and limits are those of release 1.2. Releases 1.0, 1.1 and 1.2 stay
as they are, and ``make signoff`` still rebuilds them. The layouts and every
figure below come from commit @LAYOUT@, built from a clean checkout.

Sign-off
--------

@SIGNOFF@

What changed
------------

* Function: under CPE_HOLD alone the stage 21 phasor register keeps only a
  phasor with meaning, one loaded from a well-formed data symbol, under
  CPE_BYPASS or by ``rst_n``. While it holds a training or long symbol's
  phasor, the next well-formed data symbol's own phasor is loaded and then
  held. ID reads 0x46455102. The interface specification (Phasor meaning)
  gives the rule, the class of each load and the outcome of a HOLD write in
  every cycle around a load; releases 1.1 and 1.2 keep their text, marked.
* RTL: ``eco/eco2_1_rtl.patch`` adds a 7-bit beat count at the column
  stage, the class of the current symbol and of the load under way, and the
  meaning mark, 10 flops in ``feq_cpe``. The partitions do not change. The
  ECO 2 copy synthesized at 833.3 ps adds 10 flops and 43 gates of their
  own.
* Model and benches: ``eco/eco2_2_model.patch`` and
  ``eco/eco2_3_bench.patch``, written from the interface specification. The
  top bench has a new run, ``hold``, which sweeps HOLD around a training
  pair's loads, long symbols' loads, cut symbols and resets, and checks
  every held phasor against the rule. It fails on the release 1.2 copy (165
  of 495 points) and passes on the ECO 2 copy. The unit bench ``tb_cpe``
  sets HOLD in every cycle from 20 before to 20 after each load (2,558
  points).
* Spares: a flow setting (``SPARES``, default none) places groups of two
  NAND2, two NOR2, two INV, a BUF, an AOI22, an OAI22, an XOR2, a scan flop
  and two tie cells after global placement and before the scan stitch, at
  both levels, and every later stage checks that none was removed or
  resized (specification, Spare cells).
* ECO 2 layout: a hand-made patch of 10 flops and 56 gates of spare types
  at the nets that the 64 phasor bits share (``eco/eco2_4_layout.txt``),
  placed on free spares by ``flow/feq_top/eco2_spares.tcl``, proved equal
  to the ECO 2 synthesis before routing, and routed with every other net
  held. No cell was added, removed, moved or resized.

Figures
-------

@FIGURES@

Views and hand-off
------------------

@HANDOFF@

Open items and what was not run
-------------------------------

* DRC ran on sampled windows (the default draw) at every level; the rest of
  the die was not checked.
* The SRAMs have only a typical view, so every SRAM arc at SS and FF and
  every power and IR figure is an estimate.
* The top bench's ``hold`` run sweeps every cycle within 8 cycles of each
  load and every 16th cycle between loads, so that all 12 runs stay within
  the bench's time; ``+sweep_stride=1`` gives every cycle (1,814 points,
  passed on the ECO 2 copy outside sign-off). The unit bench covers every
  cycle around each load.
* Sign-off's mutant draw placed no mutant in the logic that ECO 2 adds. A
  second draw (``--seed 2``) placed one there and caught it (29 of 30 and
  17 of 20, its survivors in the release's logic).
* A long symbol whose 129th beat comes more than 20 cycles after its 128th
  (a gap inside a symbol, outside the contract) counts as well-formed at its
  first load, as the interface specification states.
* The views carry no arc on ``scan_en``, and the hand-off constraints were
  read only by the layout tool's timer, as in releases 1.1 and 1.2.
