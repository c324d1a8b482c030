Setup floor of the compact partition's inputs
=============================================

After the run record "Scan enable slew and the compact partition's input
view", the compact partition's sign-off read +25.7 ps of setup at SS from
``part_id[1]`` to ``u_avg.lower_sel[5]``, under release 1.5's 30 ps floor,
and both compact tops failed that fault entry. This record gives the two
changes to the post-route stage (``flow/common/eco.tcl``) that followed, the
compact levels and ECO 3 laid out again on them, and their sign-off.

Threshold-voltage swaps keep their wires
----------------------------------------

The stage's hold and design-rule repairs gave gates on the path another
threshold voltage, and the stage then routed every net of a changed cell
again, so the final wires were not those that its setup repair had timed.
A swap keeps the cell's outline and pins (the kit draws the flavours
alike), so the stage now keeps the wires of a cell that changed threshold
voltage alone, as power recovery already did, and lists such cells as
``swapped`` in ``reports/eco.rpt`` (a917398).

With this change alone, a sign-off timing run (``--only`` with its own
``--out``) on the new partition read +28.6 ps: still under the floor.

An input guard
--------------

Sign-off and the flow differ on the paths from the inputs. Sign-off puts
the ports' driving cell (BUFx4) on the clock port too, so it sees ``clk``
31.2 ps late for the launch against 27.2 ps for the capture, and it gives
an input budget's reference pin no common-path credit. On that partition
``part_id[1]`` to ``u_avg.lower_sel[5]`` read +28.6 ps in sign-off against
+33.7 ps in the post-route stage.

A level's settings may now give ``eco_input_guard`` and
``eco_input_floor``. The stage then times the inputs again with every
maximum input delay raised by the guard (``set_input_delay`` is wrapped
while the constraints are read) and repairs them to the floor, sizing
first. The compact partition's settings give 8 ps and 30 ps. Its post-route
stage::

    before  setup WNS 31.8 ps TNS 0.0 ps (SS), hold WNS 12.9 ps TNS 0.0 ps (FF), ...,
            input setup WNS 25.5 ps with 8 ps of guard (SS, floor 30 ps), 1 input ports with a load over 40 um from the pin
    after   setup WNS 31.1 ps TNS 0.0 ps (SS), hold WNS 12.9 ps TNS 0.0 ps (FF), ...,
            input setup WNS 28.7 ps with 8 ps of guard (SS, floor 30 ps), 0 input ports with a load over 40 um from the pin
    result  5 resized, 6 swapped in threshold voltage alone (wires kept), 0 added, 0 removed, 11 nets routed again
    moved   1 cells to input pins

The repair did not bring the guarded figure to the floor (the worst input
path ends at ``u_avg.lower_sel[6]`` through ``rebuffer1185``), and the
stage reports it as unmet. Without the guard the inputs read +36.7 ps.
Sign-off read +30.4 ps (below).

Every other level's ``13_eco.odb``, ``14_fill.def``, ``14_fill.v``, GDS and
views came out byte-identical (``md5sum`` before and after), except
``feq_top_lp``: its post-route stage now keeps 21 swapped cells' wires
(22 resized, 92 added, 195 nets routed again; setup +16.3 ps, hold
+12.9 ps), and it was signed off again.

Design rules in shift on the compact top
----------------------------------------

The compact top, laid out again on the partition's new views, came out of
detailed routing with 38 pins of the ``scan_en`` tree over the 320 ps slew
limit in shift, up to 328.6 ps at the SE pins of ``u_top_in``'s
``part_data`` registers behind ``load_slew12538``. The stage's
``repair_design`` under the shift constraints may buffer any net, and on
this top the router's repair also sharpened the edges of the 1,159 nets
that run into or over the partitions::

    before  setup WNS 64.7 ps TNS 0.0 ps (SS), hold WNS 14.2 ps TNS 0.0 ps (FF), ..., 38 design-rule violations in shift
    after   setup WNS 8.2 ps TNS 0.0 ps (SS), hold WNS 8.2 ps TNS 0.0 ps (FF), ..., 0 design-rule violations in shift
    result  279 resized, 176 swapped in threshold voltage alone (wires kept), 1186 added, 0 removed, 2557 nets routed again

That top (1,052 buffers from the design-rule repair) would have failed the
top's 30 ps floor, and was not signed off. A level's settings may now set
``eco_shift_repair_nets`` to ``violating``: the stage reads the violating
pins from the timer, holds every other signal net while ``repair_design``
runs, and releases them after (c6d5e66). The compact top sets it; the
other levels keep the repair on every net, and their databases did not
change. A probe of the stage on a copy of the routed database, then the
build::

    before  setup WNS 64.7 ps TNS 0.0 ps (SS), hold WNS 14.2 ps TNS 0.0 ps (FF), ..., 38 design-rule violations in shift
    after   setup WNS 64.7 ps TNS 0.0 ps (SS), hold WNS 14.2 ps TNS 0.0 ps (FF), ..., 0 design-rule violations in shift
    result  1 resized, 0 swapped in threshold voltage alone (wires kept), 1 added, 0 removed, 3 nets routed again
    resized load_slew12538 BUFx2_ASAP7_75t_R -> BUFx5_ASAP7_75t_SL

``make compact`` with the new stage left the partition's outputs
byte-identical.

ECO 3 on the new compact top
----------------------------

The compact top's layout-made names moved again (4803181). The copies of
``port_sym`` and the reset at the column stage are now ``rebuffer13861``
and ``load_slew12914``, ``running`` is taken at ``_17630_`` itself, and
``apb_prdata[0]``'s output buffer is ``output11963``. The column stage's
refusal term ``_28194_`` has wires on M7 again, so the drop takes the port
valid flag's copy (``load_slew12916``) and the start register's next value
(``_28231_``), as at b415a6f. ``long_value`` lands on ``spare_2_2_flop``.
The patched netlist proves equal to the ECO 3 synthesis, M7 and above are
unchanged, the patch uses 27 spare cells, setup through it reads +98.9 ps
at global route and +82.7 ps routed at SS and hold +32.5 ps at FF, and the
frozen list passes with 35 names.

Sign-off
--------

Whole runs with ``--record`` at 4 threads, one at a time, with the chains'
power, IR and own checks around them. ``feq_top_lp`` ran from 10:05 to
11:30 on the stage of a917398 (its database has not changed since);
``feq_part_compact`` from 14:31 to 15:19, before the compact top was
built again on c6d5e66; ``feq_top_compact`` from 15:47 to 16:59 and
``feq_top_eco3`` from 17:23 to 19:19::

    SIGNOFF PASS feq_top_lp: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS feq_part_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL feq_top_compact (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, record
    SIGNOFF PASS feq_top_eco3: 31 passed; not applicable: antenna, rebuilt, record

``feq_top_compact`` failed one entry of the faults check, whose clean run
of ``power_in_milliwatts`` stopped with ``98100 instances of
build/checks_compact/ir_power/feq_top.tsv are not in
build/feq_top_compact/14_fill.odb``: the IR table was that of the layout
before, since this chain ran ``make check-ir-compact`` after the whole run
rather than before it. Once that check had written the table again, a
faults-only run with its own ``--out`` passed (``PASS faults 15 of 15
items passed``). The whole run was not repeated, so the
compact top is not signed off on this layout. The ECO 3 chain ran its IR
check first and passed.

The own checks of the compact top and of ECO 3 passed: flat timing (setup
+31.1 ps at SS, hold +12.9 ps at FF), clock (insertion 422.1 ps, skew
55.0 ps at SS), SLVT share 12.3%, layout, IR (1.30% VDD and 1.37% VSS at
1.25 x peak for ECO 3), spare inventory, hold buffers (1,091 a partition,
1,449 at the top), and the setup floor::

    PASS floor partition flow: setup 31.1 ps at SS (floor 30 ps)
    PASS floor partition sign-off: setup 30.4 ps at SS (floor 30 ps)
    PASS floor partition flat: setup 31.1 ps at SS at u_part1/u_pilot.s7_sum[3][20]$_DFF_P_/D (floor 30 ps)
    PASS floor top flow: setup 64.7 ps at SS (floor 30 ps)
    PASS floor top sign-off: setup 72.5 ps at SS (floor 30 ps)

Scan shift (21 chains, 2,710 cycles), x-propagation and the common-phase
path passed on both tops, and ECO 3's frozen list, proof and status word
too. The power of the training window reads 158.9 mW on both tops. ECO
3's draw caught 29 of 30 and 14 of 20 mutants, exactly the 70% limit, with
survivors 90, 91, 92, 94, 100 and 105 of the control draw.

A local run of the landing test on a clean clone at 4803181 passed (10
passed, 0 failed, 25 minutes, beside the sign-off runs).

Results
-------

================= ===================== ========================= ================================
level             flow, setup / hold    shift design rules        sign-off, setup / hold
================= ===================== ========================= ================================
feq_top_lp        +16.3 / +12.9 ps      0 (79 before)             PASS, +26.0 / +11.8 ps
feq_part_compact  +31.1 / +12.9 ps      0                         PASS, +30.4 / +13.0 ps
feq_top_compact   +64.7 / +14.2 ps      0 (38 before)             FAIL (faults), +72.5 / +14.2 ps
feq_top_eco3      +64.7 / +14.2 ps      0                         PASS, +72.5 / +14.2 ps
================= ===================== ========================= ================================

Not run: the whole run of ``feq_top_compact`` again, the hand-offs of
releases 1.4 to 1.6 on these layouts, and the whole-workload power window
of the compact tops.
