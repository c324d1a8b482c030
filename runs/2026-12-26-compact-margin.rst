Margin and recovery of the compact levels (release 1.5)
=======================================================

Each compact level keeps at least 30 ps of setup at SS in the functional
mode on its own flow figure, on sign-off's figure and on the flat check's
paths that end in it. In release 1.4 the flat check read one path of
``u_part1`` (``u_inv``'s carry row into sum register 33) 17 ps below the
same path in ``u_part0``, and under the 20 ps at which recovery was to stop.

Top
---

The top runs no recovery (``TOP_RECOVER=none``). Its figure comes from the
repair after global routing, whose target is 40 ps (``route_setup_margin``
in ``flow/compact/feq_top.tcl``), 20 ps after the tree. In the clean
checkout of c7681ea the first top read +58.5 ps at SS after routing and the
final top +66.6 ps. The repair reaches its target by sizing most of the
top's cells together; in one build of the local folder it added 5,518
buffers to do so (24,637 cells of the top's own against 18,814 in the clean
build), so the top's cell count moves from build to build by that much.
The run record "Repair count of the compact top" traces that build.

Order of the partition's build
------------------------------

``make compact`` builds, in this order:

1. The first partition, with the release's constraints and no recovery, and
   its views (``build/feq_part_compact_first``).
2. The first top on it, routed (``build/feq_top_compact_first``).
3. The context: for each pin group, the latest arrival and the largest slew
   that the first top gives over the four instances at SS, counted from the
   mean clock arrival at the partition's registers
   (``scripts/part_context.tcl``, ``scripts/part_context.py``). A delay under
   the 375 ps budget keeps the budget; the measured slews replace the
   release's driving cell. The shift constraints take the slews too, so that
   the flow's shift repair leaves no driving cell over them.
4. A probe partition with the context, recovered down to 30 ps
   (``build/feq_part_compact_probe``), timed flat under the first top
   (``scripts/part_flat_context.tcl``). Every register endpoint whose slack
   differs by 2 ps or more between the four instances gets the spread and a
   guard of 10 ps as setup uncertainty at its clock pin.
5. The partition with context and margins, recovered to 30 ps, its views,
   and the top on them.

The context of the clean-checkout build of c7681ea
(``build/compact/feq_part_context.sdc``, handed over as
``reports/timing/feq_part_layout_context.sdc``), worst over the four
instances at SS, against the partition's budget of 375 ps:

============== ===== ================ ============ ============================
pin group      pins  latest arrival   largest slew delay in the constraints
============== ===== ================ ============ ============================
rst_n          1     312.0 ps         95.0 ps      375 ps (budget)
cfg_*          4     285.9 ps         87.2 ps      375 ps (budget)
in_*           35    427.1 ps         123.5 ps     427.1 ps
edge_lo_in_*   41    288.1 ps         142.6 ps     375 ps (budget)
edge_hi_in_*   41    260.2 ps         123.4 ps     375 ps (budget)
cpe_phasor_*   65    427.5 ps         114.7 ps     427.5 ps
============== ===== ================ ============ ============================

============== ===== ========================== ==========================
output group   pins  top's share after the pin  delay in the constraints
============== ===== ========================== ==========================
out_*          35    210.5 ps                   375 ps (budget)
edge_lo_out_*  41    385.9 ps                   385.9 ps
edge_hi_out_*  41    379.8 ps                   379.8 ps
cpe_corr_*     85    351.7 ps                   375 ps (budget)
sts_*          5     256.2 ps                   375 ps (budget)
============== ===== ========================== ==========================

The measured slews serve setup only. The first sign-off of a compact
partition built with them for hold as well missed hold at FF by 9.5 ps on
28 input-port paths (``edge_lo_in_data[13]`` into its port register): a
slow edge had made the flow pad less than sign-off's driving cell asks.
Hold now takes a sharp edge at every input (``set_input_transition -min
0``), which is at least as fast as that driving cell, and the partition's
hold buffers rose by about 490, on the port registers' inputs.

The stream inputs run from the west mouth's registers to every partition's
inner edge, across the column for the east pair, and the phasors from the
column's common-phase unit; both arrive after the budget, which the top's
own timing covers and the partition now sees as well. Every input's slew is
far above what the release's driving cell gives.

Why the flat check differs
--------------------------

On the first build with the context alone, the flat check read 21.3 ps at
``u_part1/u_inv.g_sum[1].g_full.sum_q[33]`` against 38.0, 34.5 and 38.0 ps
in the other three instances, with the partition's own figure at 31.7 ps.
The path's cells, parasitics and slews are the same in all four, and so are
the arrivals at the inputs of the AO32 gate where the two diverge
(``_42524_``): in ``u_part1`` its delay from B2 is 58.2 ps against 48.8 ps,
and the written SDF gives its A2 and A3 arcs other early and late values
than in ``u_part0``. The timer's delay of that gate therefore depends on
more than its own pins, and we did not find what. The first partition, not
recovered, showed no spread at all (231 endpoints under 90 ps, none
differing by 0.2 ps or more). The margins of step 4 follow the measured
spread instead of a cause; on that build's probe 12 endpoints spread by
2 ps or more, among them the sum register at 11.2 ps.

On the clean-checkout build the probe showed 4 endpoints spreading by
2 ps or more (of 1,219 under 90 ps): the sum register at 12.6 ps (20.1 ps in
``u_part1``) and three ``u_avg`` group sums in ``u_part2``.

=============================== ======= =================================
build                           flow    sum register 33, flat
=============================== ======= =================================
context only, first build       +31.7   +38.0, +21.3, +34.5, +38.0
probe, clean checkout           +31.4   +20.1 in ``u_part1``
context and margins, clean      +30.1   +55.4, +52.6, +55.4, +55.4
=============================== ======= =================================

The flow column is the partition's own setup at SS; the flat column gives
the sum register's slack in ``u_part0`` to ``u_part3`` where all four were
read, else the worst instance. With its margin the sum register keeps
+52.6 ps in its worst instance, 2.8 ps below the others. On the final
layouts the flat check's worst setup at SS is +30.1 ps, at ``u_part1``'s
pilot correlator, equal to the partition's own figure, and the top's worst
is +66.6 ps (``make check-flat-timing-compact``, ``make
check-floor-compact``).

Recovery
--------

=========================== ============ ============ ======================
partition (clean checkout)  before       after        changes
=========================== ============ ============ ======================
first (no recovery)         +45.2 ps     n/a          none
probe (context)             +44.6 ps     +31.4 ps     8,031 Vt, 93 smaller
final (context, margins)    +46.0 ps     +30.1 ps     9,421 Vt, 115 smaller
=========================== ============ ============ ======================

Recovery targets are 32 ps for threshold swaps, 40 ps for smaller cells and
30 ps for the closing rounds, which took nothing back. The SLVT share of
the partition fell from 27.7% (first build) to 11.0%.
