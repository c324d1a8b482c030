ECO 3: long symbols on the compact top's spares
===============================================

ECO 3 (release 1.6) is a metal-only change of ``feq_top_compact``: ``make
eco3`` maps the hand-written patch ``eco/eco3_4_layout.txt`` onto free
spares of the routed compact top, proves the patched netlist against the
ECO 3 synthesis, reads the paths through the patch at global route, routes
only the changed nets with every other net held, and then runs the compact
release's final reports, GDS and views in ``build/feq_top_eco3``. The
compact partition's database and views are used as they stand.

The patch
---------

The ECO 3 synthesis adds 4 registers and 9 gates of its own (``make
eco3-count``: 5 INV, 2 AO32, one AND2 and one AO21). We wrote the change by
hand in spare types, 4 flops and 23 gates, at nets that already carry what
it needs: the column stage's refusal term stands for the valid and start
flags, the class registers' old load enable for the decode of the last two
beats, and the column stage's valid, sym and train registers take the drop
through the reset input of their common OR. ``eco/README.rst`` (ECO 3
layout) lists the cells and cuts. The patched netlist was proved equal to
the ECO 3 synthesis at every step below before anything was routed.

Four layouts came before the final one:

1. The patch read the port registers' outputs at the west edge directly.
   The column stage's path from ``port_sym`` missed setup at SS, and eight
   pins missed the slew limit:

   ::

       u_top_in.port_sym$_SDFF_PP0_ -> ... -> u_top_in.part_sym$_SDFF_PP0_/D
                                   -187.4   slack (VIOLATED)
       u_top_in.port_sym$_SDFF_PP0_/QN  320.00  527.40 -207.40 (VIOLATED)

   The patch now reads the buffered copies at the column stage and puts the
   drop into the OR's reset input instead of an AOI22 and an inverter after
   the refusal term.
2. Setup held, but the layer comparison showed V6 and M7 changed (4 and 6
   polygons fewer): the start flag's net and the beat decode's net, which
   the patch touched, had wires on M7, and every touched net is routed
   again on M2 to M6. The patch now avoids both nets, and
   ``flow/feq_top/eco_spares.tcl`` refuses any touched net with wires on a
   held layer (``ECO_HELD_LAYERS``).
3. These two builds stood on the local compact top, which was not the
   released one: it came from a build of an earlier context and held 19,250
   cells of the top's own against 18,814 (record "Repair count of the
   compact top"). The local compact levels were replaced by the clean
   checkout's, and the patch's buffered taps renamed to that build's.
4. On the released top the path from ``part_valid`` through the full-symbol
   term set the top's worst setup, +40.7 ps against the base's +66.6 ps:
   the spare inverter of the old enable drove four gates at a slew of
   101 ps. The class terms now take the old enable through an inverter of
   their own.

============================ ============ ============ =========== ===========
layout                       top setup SS through the  slew faults changed
                                          patch, routed             layers
============================ ============ ============ =========== ===========
1, local base                -187.4 ps    -187.4 ps    8           not run
2, local base                +81.0 ps     not read     0           M1-M7,
                                                                   V1-V6
3, local base                +81.0 ps     +88.7 ps     0           M1-M6,
                                                                   V1-V5
4, released base             +40.7 ps     +40.7 ps     0           M1-M6,
                                                                   V1-V5
final, released base         +66.6 ps     +70.0 ps     0           M1-M6,
                                                                   V1-V5
============================ ============ ============ =========== ===========

Result
------

Local build of the final patch on the released compact top, 4 threads
(``make eco3``):

==================================== =================== ===================
figure                               feq_top_compact     feq_top_eco3
==================================== =================== ===================
spares used                          0 of 598            27 (4 flops, 6 INV,
                                                         6 NAND2, 6 NOR2,
                                                         3 AOI22, 2 OAI22)
cells added, removed, moved, resized                     0, 0, 0, 0
nets routed again                                        60 (8 cut pins)
router violations, wiring faults                         0, 0
setup WNS at SS, flow                +66.6 ps            +66.6 ps
hold WNS at SS / FF, flow            +34.1 / +13.8 ps    +34.1 / +13.8 ps
through the patch at global route                        +92.7 ps setup,
                                                         +27.4 ps hold
through the patch, routed                                +70.0 ps setup,
                                                         +27.1 ps hold
slew, load, fanout faults            0, 0, 0             0, 0, 0
layers changed                                           M1 to M6, V1 to V5
==================================== =================== ===================

The patch's worst setup at global route is its column-stage path
(``accept_stop``); its worst hold is ``long_value``'s output into the next
flop's scan input, a path of the chain in functional mode. The proof of the
final netlist against the ECO 3 synthesis passed (``make eco3-proof``), as
did the frozen list (35 cells: 27 spares and 8 cells whose pins the patch
cuts) and the status word's crossing of all 21 bits (``make
check-status-word-eco3``).

The used spare flops keep their scan inputs and outputs: only D moves, so
every chain is the base's (the chain report is copied) and the scan shift
check runs all of them.

Not checked here
----------------

This record gives the local build's figures; sign-off's, the flat check's
and the clean checkout's are in the record "Release 1.6". The global route
of the patched database routes every net again for the estimate, not only
the changed ones, so the held nets' figures there are estimates as well.
