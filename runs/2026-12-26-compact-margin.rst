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
in ``flow/compact/feq_top.tcl``), 20 ps after the tree.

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

The context of the final build (``build/compact/feq_part_context.sdc``,
handed over as ``reports/timing/feq_part_layout_context.sdc``), worst over
the four instances at SS, against the partition's budget of 375 ps:

============== ===== ================ ============ ============================
pin group      pins  latest arrival   largest slew delay in the constraints
============== ===== ================ ============ ============================
rst_n          1     304.2 ps         91.2 ps      375 ps (budget)
cfg_*          4     332.2 ps         84.5 ps      375 ps (budget)
in_*           35    447.4 ps         130.1 ps     447.4 ps
edge_lo_in_*   41    268.1 ps         131.2 ps     375 ps (budget)
edge_hi_in_*   41    261.2 ps         133.3 ps     375 ps (budget)
cpe_phasor_*   65    427.7 ps         107.7 ps     427.7 ps
============== ===== ================ ============ ============================

============== ===== ========================== ==========================
output group   pins  top's share after the pin  delay in the constraints
============== ===== ========================== ==========================
out_*          35    193.1 ps                   375 ps (budget)
edge_lo_out_*  41    389.4 ps                   389.4 ps
edge_hi_out_*  41    380.2 ps                   380.2 ps
cpe_corr_*     85    302.5 ps                   375 ps (budget)
sts_*          5     244.1 ps                   375 ps (budget)
============== ===== ========================== ==========================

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

On the final build the probe showed 7 endpoints spreading by 2 ps or more
(of 1,193 under 90 ps): the sum register at 10.8 ps (23.5 ps in
``u_part1``) and six ``u_avg`` group sums in ``u_part2``.

============================ ======= ======= ======= ======= ===========
build                        flow    u_part0 u_part1 u_part2 u_part3
============================ ======= ======= ======= ======= ===========
context only, first build    +31.7   +38.0   +21.3   +34.5   +38.0
probe, final build           +31.3   n/a     +23.5   n/a     n/a
context and margins, final   +31.9   flat worst +31.9 at u_part2 (u_rot)
============================ ======= ======= ======= ======= ===========

The rows give the flow's setup at SS and the flat check's slack at the sum
register in each instance (the probe's row names only its worst instance).
On the final layouts the flat check's worst setup at SS is +31.9 ps, at
``u_part2``'s rotation multiplier, equal to the partition's own figure, and
the top's worst is +60.1 ps (``make check-flat-timing-compact``).

Recovery
--------

=========================== ============ ============ ===================
partition                   before       after        swaps and sizes
=========================== ============ ============ ===================
first build (no recovery)   +41.1 ps     n/a          none
probe (context)             +41.9 ps     +31.3 ps     7,365 Vt, 85 smaller
final (context, margins)    +38.1 ps     +31.9 ps     6,803 Vt, 65 smaller
=========================== ============ ============ ===================

Recovery targets are 32 ps for threshold swaps, 40 ps for smaller cells and
30 ps for the closing rounds, which took nothing back. The SLVT share of
the partition fell from 22.3% (first build) to 10.7%.
