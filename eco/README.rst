ECO 1: common-phase control
===========================

Release 1.1 adds the CONTROL register (0x00C) and the stage 21 load rule to
the released top as a functional ECO. The released sources in ``rtl/``,
``model/``, ``tb/`` and ``tests/`` stay as they are, so that ``make`` still
rebuilds release 1.0. The change is three patches, which ``make
eco1-sources`` applies in name order to a copy of those folders under
``build/eco1/src``:

======================== ==========================================================
patch                    content
======================== ==========================================================
``eco1_1_rtl.patch``     CONTROL and its read term in ``feq_apb``, the 6-bit
                         settings word with its ``clk`` side copy ``cfg_control``,
                         the wiring in ``feq_top``, and the stage 21 register's
                         load enable and select in ``feq_cpe``
``eco1_2_model.patch``   the reference model's ``clk`` side CONTROL, the phasor
                         last sent and the load rule
``eco1_3_bench.patch``   the top bench (0x00C mapped, runs ``control``,
                         ``control_sweep`` and ``control_reset``) and the unit
                         benches ``tb_apb`` and ``tb_cpe``
======================== ==========================================================

The model and bench patches were written from the interface specification,
not from the RTL patch. The patched copy
is what ``designs/feq_top_eco1.json`` names, so the sign-off configuration
``signoff/feq_top_eco1.toml`` tests it, and what the top is synthesized from
again (``make synth-eco1``).

The layout is a script on the released top database, not a new build:
``make eco1`` lists the changed compare points (``build/feq_top_eco1/compare``),
puts their cones into the released database (``flow/feq_top/eco1_cones.tcl``)
and then runs the release's post-route ECO and fill stages in
``build/feq_top_eco1``. The run record "ECO 1" in ``runs/`` has the figures.

ECO 2: phasor meaning, metal only
=================================

Release 1.3 makes the ECO 2 RTL change on the spares top without adding,
removing or moving a cell. ``eco2_1_rtl.patch`` is the RTL, applied after
ECO 1's and the grade's patches, and its synthesis (``make synth-eco2``) is
the reference that the layout is proved against. It is not built into the
layout. ``eco2_2_model.patch`` gives the reference model the meaning mark
and the class of a load, and ``eco2_3_bench.patch`` the top bench (ID
0x46455102, the class and mark of every load, the run ``hold``) and the
unit benches ``tb_cpe`` and ``tb_apb``; both were written from the
interface specification (Phasor meaning). ``make eco2-sources`` applies all
three to a copy under ``build/eco2/src``, which ``designs/feq_top_eco2.json``
names. The layout change is ``eco2_4_layout.txt``, a netlist of 10 scan
flops and 57 gates of the spare groups' types, designed by hand at the nets
that the 64 phasor bits share:

========== ===== =====================================================
type       count used for
========== ===== =====================================================
scan flop  10    ``beat_count[6:0]``, ``symbol_bad``, ``load_bad``,
                 ``phasor_meaning``
INV        15    polarities (the spare flops have only QN), the valid
                 flag's copy
NAND2      11    carry, last two beats, meaning, ID read bit 1
NOR2       11    products of the count bits, resets
OAI22      7     next beat count, one per bit
AOI22      6     selects of the three registers, the new hold
XOR2       5     count bits 2 to 6
BUF        2     the two nets into the six upper count bits
========== ===== =====================================================

The carries and the decode of the last two beats are products of the count
bits taken in pairs, so that no path from a register to a register passes
more than six gates. A first version with a ripple carry, 16 gates deep,
missed setup at SS by 536 ps on the spares base, where the groups stand
about 10 um apart. The column stage's valid register also drives the
partitions' ``in_valid``, so the patch loads it with one inverter alone and
takes the flag's other polarity from a second one.

Every released per-bit cell stays. The stage 21 load term ``_18724_`` takes
the new hold on its pin B2 in place of ``u_apb.cfg_control[1]``, ID bit 0
loses the ``read_id`` term (``_16749_`` pin C joins pin B's net) and bit 1
gains it through a NAND2 that drives the net of ``_16752_``.

Each line of the file is one of:

* ``net NAME DRIVER PIN``: an existing net, named by the register (without
  the suffix of its kind) or cell that drives it, so that it survives repair
  buffering;
* ``flop REGISTER D=NET QN=NET``: a spare flop that holds the register;
* ``FUNCTION LABEL PIN=NET ...``: a spare gate (``INV``, ``BUF``, ``NAND2``,
  ``NOR2``, ``AOI22``, ``OAI22``, ``XOR2``) with the kit's pin names;
* ``cut CELL PIN NET``: an existing pin moved to a patch net, or left open
  with ``-``.

``make eco2-proof-grade`` and ``make eco2-proof-base`` put the patch as new
cells into the routed netlist of the grade's top and of the spares base and
prove it equal to the ECO 2 synthesis before any layout.

``make eco2`` builds the layout in ``build/feq_top_eco2`` from the spares
base, which it reads and never writes. ``flow/feq_top/eco2_spares.tcl`` maps
each patch cell onto a free spare of its type (inputs on tie cells, flops on
``clk``), nearest first and then shortened by moves and swaps, and wires it.
The patched netlist is proved before anything is routed. The changed nets
are then routed on M2 to M6 in a session of their own from the patched DEF,
in which every other net is held as special wires
(``flow/feq_top/eco2_route.tcl``), and their wiring is spliced back into
the patched DEF (``scripts/def_splice.py``). The release's rules then write
the final reports, GDS and views, and the final netlist is proved again.
``reports/eco2_spares.rpt`` lists the spares used by instance and function,
``reports/eco2_nets.rpt`` the changed nets and cut pins, and
``reports/eco2_layers.rpt`` the GDS layers that changed. The run record
"ECO 2: the metal-only fix on the spares base" has the figures.

ECO 3: long symbols
===================

Release 1.6 makes the top take at most 128 beats of a symbol and drop the
rest at the column stage, with STATUS.LONG and ID 0x46455103 (interface
specification, Long symbols). The patches are applied after those of the
power copy, in name order, to a copy under ``build/eco3/src`` (``make
eco3-sources``), which ``designs/feq_top_eco3.json`` names:

======================= ==========================================================
patch                   content
======================= ==========================================================
``eco3_1_rtl.patch``    the drop in ``feq_top_in``, ``beat_full`` and
                        ``drop_seen`` in ``feq_cpe``, LONG in the status word of
                        ``feq_apb``, and the wiring in ``feq_top``
``eco3_2_model.patch``  the reference model's status word with LONG, the ID, the
                        drop, one load for a long symbol and the class of a load
                        from its first dropped beat
``eco3_3_bench.patch``  the top bench (ID, LONG in every STATUS read, the output
                        of long symbols, the long-symbol cases in the run
                        ``hold``) and the unit benches ``tb_top``, ``tb_apb`` and
                        ``tb_cpe``
======================= ==========================================================

The model and bench patches were written from the interface specification,
not from the RTL patch. ``make bench-eco3`` runs the top bench on the copy
and ``make unit-eco3`` the top's unit benches. The run record "ECO 3: model
and bench" has the results.

ECO 3 layout: long symbols, metal only
======================================

Release 1.6 makes the ECO 3 RTL change (``eco3_1_rtl.patch``, applied after
every patch of the power copy) on the routed compact top, again without
adding, removing or moving a cell. Its synthesis (``make synth-eco3``) is the
reference, and ``make eco3-count`` gives what it adds: 4 flops
(``u_cpe.drop_seen``, ``u_apb.long_symbol``, ``long_hold`` and ``long_value``)
and 9 gates that serve only them. The layout change is ``eco3_4_layout.txt``,
27 cells of the spare groups' types:

========== ===== =====================================================
type       count used for
========== ===== =====================================================
scan flop  4     ``drop_seen``, ``long_symbol`` and ``long_hold`` on
                 ``clk``, ``long_value`` on ``apb_clk``
NAND2      7     full symbol, late beat, the drop, the column stage's
                 stop, the class enable's reset, ID bit 0
NOR2       5     count bits 2 and 3, the valid late beat, the last beat,
                 beat 0, LONG's read term
INV        6     polarities of the old enable (twice), the drop, the
                 class enable and the two load conditions
AOI22      3     LONG and its two word bits
OAI22      2     full symbol, class enable
========== ===== =====================================================

The patch reads the column stage and the common-phase unit where their nets
already carry what it needs. The full-symbol term takes the class registers'
old load enable (``_28206_``, a beat without ``in_sym`` at the column stage's
output with count bits 6 to 1 set, or the reset), whose reset share reaches
only terms that the reset masks again, and ``drop_seen`` takes the reset for
that reason. For a beat without ``in_sym`` the start gate accepts a valid
beat once started, so the drop takes the port valid flag's buffered copy and
the start register's next value (``_28231_``), which is the start flag out
of reset, and so carries the reset. The column stage's own refusal term
(``_28194_``) has wires on M7. The column stage's valid, sym and train
registers take the late drop through the reset input of their common OR
(``_28195_`` pin B), which keeps the port registers' long path as it was.
The class registers move to the new enable (``_28207_`` A, ``_28208_`` A2),
and their value and symbol terms give the last beat and beat 0 priority over
the drop (``_28205_`` B, ``_28236_`` B, ``_28238_`` B). ``apb_prdata[4]``
leaves its tie buffer's net for LONG's read term, and ID bit 0 gains
``read_id`` through a NAND2 that drives its output buffer.

The format of ``eco3_4_layout.txt`` is ECO 2's, and a flop line may name its
clock (``CLOCK=apb_clk``); ``make eco3`` builds the layout in
``build/feq_top_eco3`` from the compact top, which it reads and never writes,
with the generic scripts ``flow/feq_top/eco_spares.tcl``, ``eco_route.tcl``
and ``eco_finish.tcl`` (the ECO 2 scripts stay as release 1.3 builds them).
The mapping refuses a patch that touches a net with wires on M7 or above,
since the change must leave those masks as they are. The paths through the
patch are read at global route before the change is routed
(``reports/eco3_patch_timing.rpt``, by ``flow/feq_top/eco_patch_timing.tcl``)
and again on the routed database (``reports/eco3_routed_timing.rpt``). The
run record "ECO 3: long symbols on the compact top's spares" has the
figures.
