Release 1.6
===========

Westbury-FEQ 1.6 is release 1.5 with ECO 3: the top accepts at most 128
beats a symbol and drops the rest at its column stage, STATUS bit 4 (LONG)
reports a dropped beat, and ID reads 0x46455103. A long symbol is now
handled as its first 128 beats followed by idle input, so it gives one
training decision, one phasor load and one reorder bank, and the
interface specification (Long symbols, release 1.6) closes the gap that
release 1.3's clause on a long symbol's later loads had left. The change is
made in metal on the compact top's free spare cells (``feq_top_eco3``); the
compact partition's database and views are release 1.5's, unchanged.
``make eco3`` builds the ECO top on the compact levels.

The layouts and figures below come from the clean checkout in which
release 1.5's levels were built, with an empty build folder at its start,
brought to commit 4434ab0, unless a line names another commit.

Sign-off
--------

``make signoff``'s five chains of the earlier releases ran again in that
checkout at 4d2efbe (``SIGNOFF_ARGS=--record``), with no layout built
again, and the twelve earlier configurations gave SIGNOFF PASS. ECO 3 was
built in the same checkout, and its chain (``scripts/signoff_all.sh
release16``) ran at 4434ab0 beside the others' last steps. The ECO top's
whole run and its release run, each with its own ``--out``::

    SIGNOFF PASS feq_top_eco3: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS feq_top_eco3: 32 passed; not applicable: antenna, rebuilt

Every own check of the chain passed: frozen list, proof of the final
netlist, power and IR of the peak and training windows, own checks (flat
timing, clock, SLVT, layout, IR, spare inventory, hold buffers, setup floor,
gating report, status word), scan shift, four-state reset and the
common-phase path. The run record "Release 1.6" in ``runs/`` has every
verdict line.

What changed
------------

* Function: the column stage drops every beat without ``in_sym`` once 128
  beats of the symbol are accepted; ``feq_cpe``'s ECO 2 beat count tells it
  when. The drop, registered once, takes the place of ECO 2's 129th-beat
  term, so the long class of a load keeps release 1.3's condition (a beat
  dropped no later than ``t + 20``). LONG crosses to the APB side as bit 20
  of the status word, on registers of its own.
* Verification: the model and both benches change by patches
  (``eco/eco3_2_model.patch``, ``eco/eco3_3_bench.patch``), written from the
  interface specification before the RTL patch was applied; the long-symbol
  cases run in ``hold`` (run record "ECO 3: model and bench"). Release 1.3's
  top is no twin of this one, since every twin run reads the ID.
* Layout: a hand-written patch of 27 spare cells (4 flops, 23 gates) on the
  compact top's 598, placed and wired by ``flow/feq_top/eco_spares.tcl``,
  proved against the ECO 3 synthesis before routing, read at global route
  and routed with every other net held. No cell was added, removed, moved
  or resized; 60 nets were routed again, and the layers that changed are M1
  to M6 and V1 to V5 (run record "ECO 3: long symbols on the compact top's
  spares").
* Checks: the compact top's own checks on the ECO top, and new ones for the
  status word's crossing of all 21 bits (``make check-status-word-eco3``),
  the frozen list of a metal-only change (``make eco3-frozen-list``) and the
  proof of the final netlist (``make eco3-proof``), each with its fault in
  ``signoff/feq_top_eco3.toml``.

Figures
-------

============================================ ======================== ==========================================
target                                       limit                    release 1.6
============================================ ======================== ==========================================
clk period                                   833.3 ps                 833.3 ps
throughput                                   128 cycles a symbol      128
channel update                               at most 4,865 cycles     2,561
beats accepted a symbol                      at most 128              128, the rest dropped; 290 long symbols of
                                                                      129 to 300 beats judged at the output
STATUS.LONG, ID                              bit 4, 0x46455103        as the interface specification gives them
                                                                      (ECO 3 bench, status word check)
change against the compact top               metal only               0 cells added, removed, moved or resized;
                                                                      60 nets routed again; M1 to M6, V1 to V5
spares used                                  free spares              27 of 598 (4 flops, 23 gates)
top's own cells at synthesis                 about 15,000             14,583 (the ECO 3 synthesis, the change's
                                                                      reference)
cells of all levels                          about 127,000            126,405 (with the ECO 3 synthesis; no cell
                                                                      added to the layout)
die outline                                  at most 65,750 um2       65,702.7 um2
top setup / hold (sign-off)                  0 or more                +73.0 / +13.2 ps
setup floor, top                             at least 30 ps at SS     flow +66.6, sign-off +73.0, flat +66.6 ps
setup floor, partition                       at least 30 ps at SS     flow +30.1, sign-off +35.1, flat +30.1 ps
paths through the change, SS                 at least the floor       +92.7 ps at global route, +70.0 ps routed
flat setup at SS / hold at FF                0 or more                +30.1 / +13.2 ps, both modes
hold buffers, partition / top                at most 1,300 / none     1,113 / 1,445
insertion delay, skew at SS                  600 ps, 100 ps           414.7 ps, 53.2 ps
skew at TT                                   at most 100 ps           46.6 ps
clock-pin slew at typical                    60 ps                    38.0 ps (own clock check)
SLVT share                                   at most 28%              11.5% (partition 11.0%, top 14.7%)
top channels                                 at most 12 um            10.8 um
power in the peak window, die / partition    172.5 / 34.5 mW          147.0 / 28.1 mW
power in the training window                 reported                 158.65 / 31.0 mW
static IR at peak, top                       1.8%                     0.859%
static IR, 1.25 x peak                       at most 3%               1.33% VDD, 1.31% VSS
static IR, 1.25 x the training window        at most 3%               1.39% VDD, 1.38% VSS
status word crossing                         every bit                21 of 21 bits
common-phase path                            at most 24 cycles        24
line / branch coverage                       90%                      99.9% / 99.7%
mutants, top draw                            85%, 70%                 29 of 30, 15 of 20
scan shift                                   every chain              21 chains, 2,710 cycles, the 4 used spare
                                                                      flops on their chains
spares, partition / top                      0.5% to 3%, 15 um        1.34%, 12.11 um / 2.37%, 13.62 um
router markers, DRC                          none                     0 on the change; 0 in the default draw
============================================ ======================== ==========================================

Power and IR rest on the SRAMs' typical-only views and are estimates. The
flow, flat and clock figures are the own checks of the chain
(``own-checks-eco3``, ``check-scan-eco3``, ``check-xprop-eco3``,
``check-cpe-path-eco3``).

Pictures
--------

Release 1.6's routed top is ``doc/images/feq_top_eco3_routed.png``, with its
spare map in ``doc/images/feq_top_eco3_spare_map.png`` (``make
doc-images-1600``). The partition's pictures are release 1.5's.

Release 1.5's open items
------------------------

* The flat check's instance spread has its cause: the layout tool's timer
  adds a term for inputs that it takes to switch together on three nets of
  ``u_part1``'s AO32 ``_42524_``, by the instance's name alone, and a second
  timer reads the four instances alike (run record "Flat check: the spread
  between partition instances"). On release 1.5's final layouts the flat
  check reads the sum register 15 ps lower in ``u_part1`` than in
  ``u_part0`` (+42.9 against +57.9 ps). The margins stay in the released
  partition; a next derivative whose partition is timed by a second timer
  for its margins could drop the sum register's, but not the nine of
  ``u_avg``, which come from the top's tie-offs of ``u_part3``.
* The unit benches of ``feq_inv`` and the partition's back and front ends
  ran on the power copy: back and front pass, and ``feq_inv``'s does not
  build, since it lacks the column read's two new inputs; behind the
  macros' output hold, which its memory model lacks, it passes (run record
  "Unit benches on the power copy").
* The top's 5,518 repair buffers came from one local build whose partition
  views differed, not from the thread count (run record "Repair count of the
  compact top").

Open items
----------

* ECO 3 maps onto the compact top laid out again from the repaired sources
  of c774d65 with the post-route stage of c6d5e66 (run record "Setup floor
  of the compact partition's inputs"). The layout-made names moved again,
  and the column stage's refusal term has wires on M7 again, so the drop
  takes the port valid flag's copy and the start register's next value, as
  at b415a6f (4803181). The patched netlist proves equal to the ECO 3
  synthesis, M7 and above are unchanged, and setup through the patch reads
  +82.7 ps routed at SS. ``feq_top_eco3`` then gave SIGNOFF PASS (31
  passed; setup +72.5 ps, hold +14.2 ps), and its frozen list, proof,
  power and IR of the peak and training windows, own checks, scan shift,
  x-propagation and common-phase path passed. Its draw caught 29 of 30 and
  14 of 20 mutants, exactly the 70% limit (survivors 90, 91, 92, 94, 100
  and 105). The README gives that rebuild's figures. The figures above are
  those of the earlier layout.
* No mutant of the draw fell on the new logic (``beat_full``,
  ``drop_seen``, LONG). Four hand-made faults of the ECO 3 RTL stand in for
  it, and no bad input has yet made a long X or Y symbol change a training
  decision or a bank swap, so those checks were not seen to fail.
* The long-symbol cases run inside the bench run ``hold``, since the design
  file holds at most 12 runs; each group also runs alone outside it.
* A long symbol whose beat 0 comes before the accept bound after a reset,
  and a gap inside a long symbol's first 128 beats, are not in the bench.
* The whole workload's power window was not run, only the peak and the
  training window; DRC ran on the default sampled windows only (137 of the
  top's 684).
* The open items of release 1.5 that the list above does not close hold
  here too: the partition at its floor, the top's chains stitched by place,
  and the hand-off constraints read back in one timer only.
