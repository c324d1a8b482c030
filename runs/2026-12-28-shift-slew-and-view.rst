Scan enable slew and the compact partition's input view
=======================================================

On the rebuild from the repaired sources (run record "Malformed input: the
delay line's start queue and the head copies"), ``feq_top_lp`` and
``feq_top_compact`` failed sign-off. Both tops broke the 320 ps slew limit
at SS on the last stages of the ``scan_en`` tree, 79 pins up to 333.7 ps
and 39 pins up to 325.8 ps. The compact top also failed a fault entry,
because the clean run of its view check found the compact partition's view
2.11 ps from the routed database at ``in_sym``, where 2 ps is allowed.

Slew on the scan enable tree
----------------------------

The functional constraints hold ``scan_en`` at 0, so the timer gives its
tree no slew there. Every repair of the flow (after the tree, at global
route and after detailed routing) reads the functional mode for design
rules, so none of them saw these pins. The flow's own shift report listed
them (``final_shift_drv.rpt`` of ``feq_top_lp``, worst 339.5 ps on
``u_edge.lo_in_data[15]``'s SE pin).

The post-route stage (``flow/common/eco.tcl``, 8cdee2e) now counts slew,
capacitance and fanout violations under the shift constraints wherever
they are given (release 1.4 and later), and repairs them under those
constraints with a 5% margin on the slew limit, ahead of its timing
repairs. On ``feq_top_lp``::

    before  setup WNS 16.4 ps TNS 0.0 ps (SS), hold WNS 12.9 ps TNS 0.0 ps (FF), 0 slew, 0 capacitance,
            0 fanout, shift hold WNS 12.9 ps (SS and FF), 79 design-rule violations in shift
    after   setup WNS 16.3 ps TNS 0.0 ps (SS), hold WNS 12.9 ps TNS 0.0 ps (FF), 0 slew, 0 capacitance,
            0 fanout, shift hold WNS 12.9 ps (SS and FF), 0 design-rule violations in shift
    result  43 resized, 92 added, 0 removed, 211 nets routed again

The compact top was laid out again on the partition's new views (below),
and its tree came out with no shift violation before the stage.

The compact partition's ``in_sym``
----------------------------------

In every other partition each input's loads stand within 35 um of its pin
(release 1.7's ``in_valid`` is the farthest, at 34 um). In the compact
partition the setup repair had left ``in_sym``'s only load, ``rebuffer295``,
67 um from the pin, so the port carried 7.8 fF of wire and the slew at the
buffer was 125 ps for 113 ps at the pin. The view's setup table against
input slew has points at 80 and 160 ps, and the buffer's delay is not
linear between them, so the view read the setup 2.11 ps under the routed
database (142.72 ps against 144.83 ps at SS).

The post-route stage now moves an input's single buffer next to its pin,
or adds one where the port drives anything else, when its loads stand
more than ``eco_port_buffer_um`` from the pin. Only the compact
partition's settings set it (40 um). A first try added a buffer at the pin
instead, which put a stage on a path with 463 ps of input budget and left
the probe partition at -5.9 ps. Moving ``rebuffer295`` adds no stage::

    before  setup WNS 31.8 ps ... 1 input ports with a load over 40 um from the pin
    after   setup WNS 31.5 ps ... 0 input ports with a load over 40 um from the pin
    result  6 resized, 0 added, 0 removed, 12 nets routed again
    moved   1 cells to input pins

The first, probe and final compact partitions all read these settings. The
first has no far input, and the margins from the probe came out unchanged,
so only the final partition's post-route stage and what follows it
changed. The partition's view check then reads at most 0.39 ps at any
input (``in_data[6]``), against 2.11 ps before.

Every other level's post-route database came out byte-identical with the
new stage (``md5sum`` of ``13_eco.odb``, ``14_fill.def``, ``14_fill.v``,
the GDS and the views before and after). Only ``feq_top_lp``,
``feq_part_compact`` and its probe, ``feq_top_compact`` and
``feq_top_eco3`` changed.

ECO 3 on the new compact top
----------------------------

The compact top's layout-made names moved again. The copies of
``port_sym``, the reset and ``running`` at the column stage are now
``load_slew12915``, ``load_slew12912`` and ``rebuffer16153``, and
``apb_prdata[0]``'s output buffer is ``output11954``. The port valid flag's
copy there (``net12909``) has wires on M7, and the column stage's refusal
term ``_28194_`` now has none, so the drop takes the refusal term again, as
it did before b415a6f (358f0f1). The patched netlist proves equal to the
ECO 3 synthesis, M7 and above are unchanged, setup through the patch is
+75.9 ps at SS (top +72.9 ps), and ``long_value`` lands on
``spare_1_2_flop``. The status word's crossing entry and the frozen list
were written again from the change reports.

Sign-off
--------

Whole runs with ``--record`` at 4 threads, from 03:55 to 07:45, with the
chains' power, IR and own checks around them::

    SIGNOFF PASS feq_part_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL feq_top_compact (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, record
    SIGNOFF PASS feq_top_lp: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF FAIL feq_top_eco3 (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, record

The first whole run of ``feq_top_lp`` failed only because the pending row
for its slew was still listed (``nothing fails under the pending row
feq_top_lp:electrical: remove the row``); the row was removed and the run
repeated.

Both compact tops fail one fault entry, ``floor_report_low``, whose clean
run is release 1.5's setup floor. The compact partition's sign-off now
reads +25.7 ps at SS, against the 30 ps floor and +30.2 ps before::

    PASS floor partition flow: setup 31.5 ps at SS (floor 30 ps)
    FAIL floor partition sign-off: setup 25.7 ps at SS (floor 30 ps)
    PASS floor partition flat: setup 31.4 ps at SS at u_part2/u_rot.g_pol[1].u_multiply.s152_re_high[23]$_DFF_P_/D (floor 30 ps)

The path is ``part_id[1]`` to ``u_avg.lower_sel[5]``. Its input budget is
given against a reference pin, which sign-off sees 30.2 ps later than the
flow (196.5 ps against 166.3 ps), and the capture clock 26.8 ps later, so
sign-off reads this path about 6 ps under the flow. After the move, the
post-route stage's sizing gave ``_51768_``, a gate on ``in_sym``'s path
that loads this path's ``_27345_`` (OR2x4, five loads), the LVT cell, and
then routed every net of the changed cells again, ``_27345_`` among them.
The flow's worst setup moved from +31.8 to +31.5 ps, and sign-off's from
+30.2 to +25.7 ps; the earlier sign-off's path was not kept. A threshold voltage
swap keeps the cell's outline and pins, so the stage could have kept those
wires, as power recovery does. That fix is not made yet: a new
compact partition needs a new compact top, ECO 3 mapped again and three
whole runs.

The own checks of both compact tops passed but the floor: flat timing,
clock, SLVT share, layout, IR, spare inventory, hold buffers, scan shift,
x-propagation and the common-phase path, and for ECO 3 the frozen list,
the proof and the power and IR of the training window. ``feq_top_lp``'s own checks, scan
shift, x-propagation, common-phase path, and the power and IR of the
training window and the whole workload passed.

Results
-------

================= ===================== ========================= ================================
level             flow, setup / hold    shift design rules        sign-off, setup / hold
================= ===================== ========================= ================================
feq_top_lp        +16.3 / +12.9 ps      0 (79 before)             PASS, +26.1 / +11.8 ps
feq_part_compact  +31.5 / +12.9 ps      0                         PASS, +25.7 / +13.0 ps
feq_top_compact   +72.9 / +14.6 ps      0                         FAIL (floor), +78.4 / +14.4 ps
feq_top_eco3      +72.9 / +14.6 ps      0                         FAIL (floor), +78.4 / +14.4 ps
================= ===================== ========================= ================================

Not run: the hand-offs of releases 1.4 to 1.6 on these layouts, and the
scan enable timed free on the release 1.3 tops again (their layouts did not
change).
