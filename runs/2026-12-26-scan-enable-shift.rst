Scan enable timed in shift
==========================

Up to release 1.3 the shift constraints of both levels held ``scan_en`` at
1, so no run timed its wire into the SE pins and clock gates, and no view
carried an arc on it. Release 1.4's shift constraints
(``constraints/feq_part_lp_shift.sdc``, ``constraints/feq_top_lp_shift.sdc``)
drop that case analysis. ``scan_en`` keeps the scan budget of its level
(5 ns at the partition, 4 ns at the top, hold from 0), and at the top it has
the same delay on ``apb_clk`` beside ``clk``, since it also reaches chain 20
and the two ``apb_clk`` spare flops.

Release 1.3's layouts with the new constraints
----------------------------------------------

We first timed release 1.3's routed databases (``feq_part_spares``,
``feq_top_eco2``) with the new constraints, each level with its own and
flat with the top's. Setup is far from binding. Hold fails at both levels,
at SS as well as at FF, on a spare flop whose SE pin sits on the port's
own net next to the ``scan_en`` pin::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: spare_3_19_flop (rising edge-triggered flip-flop clocked by clk)
    Corner: ff
       91.5   91.5   clock network delay (propagated)
        3.9   95.4 v scan_en (in)
        0.8   96.2 v spare_3_19_flop/SE (SDFHx1_ASAP7_75t_R)
      107.9  107.9   clock network delay (propagated)
                             -30.0   slack (VIOLATED)

========================= ============= ============= ============= =============
scan_en worst slack (ps)  setup SS      setup FF      hold SS       hold FF
========================= ============= ============= ============= =============
feq_part                  +4,046.5      +4,492.3      -40.3         -30.0
feq_top, clk and apb_clk  +4,512.3      +5,247.4      -59.5         -47.5
flat, into partitions     +4,297.4      +5,145.2      +284.1        +135.6
flat, into the top        +4,522.5      +5,244.3      -73.5         -46.9
========================= ============= ============= ============= =============

The partition misses only against its own budget, whose hold counts from 0
at its pin. Flat, the top's wire to the partitions' pins covers that by
more than 100 ps. The top's own miss (``spare_0_6_flop``, beside the port)
is real. Its ``apb_clk`` flops hold by at least 397.1 ps at SS and 199.8 ps
at FF.

Hold repair in shift
--------------------

With ``SCAN_EN_SHIFT=timed`` the make rules pass ``FLOW_SHIFT_SDC`` to the
layout stages, and every stage that repairs hold (tree, global route,
post-route ECO, both levels) repairs it once more under the shift
constraints, then reads the functional ones back
(``flow/common/shift_hold.tcl``). That pass pads only ends that miss its
margin. A first try without that limit on the routed partition also
padded seven SRAM write-data pins that meet hold in both modes, because at
the shift period setup no longer stops the repair. With the limit it
added three buffers, all on ``scan_en``. Each stage writes
``reports/STAGE_shift_hold.rpt``, and the stage stops if the pass costs a
failing functional path more than 1 ps.

The default is ``held``. Built again with it at 3 threads, the spares
partition and top of release 1.3 gave release 1.3's netlists and DEFs byte
for byte (the partition's from detailed placement on, the top's from the
tree on, and both final netlists).

Trial layouts
-------------

The partition from ``build/synth_1200`` and the top from the grade's
sources were laid out with the setting on, into ``build/feq_part_try`` and
``build/feq_top_try`` (the variables of ``mk/spares.mk`` with the new shift
constraints and ``SCAN_EN_SHIFT=timed``). Release 1.4's own netlists were
not built yet.

================================= ====================== ======================
figure                            feq_part               feq_top
================================= ====================== ======================
shift hold at the tree, before    -44.7 ps               -76.4 ps
shift hold at the tree, after     +15.0 ps               +15.0 ps
buffers added by the shift passes 5                      4
scan_en setup SS / FF             +3,894.8 / +4,419.9 ps +4,292.4 / +5,110.6 ps
scan_en hold SS / FF              +64.8 / +18.1 ps       +89.4 / +23.4 ps
functional setup SS, final        +34.5 ps               +28.6 ps
functional hold FF, final         +11.6 ps               +14.7 ps
shift hold SS / FF, final         +38.4 / +11.6 ps       +33.9 / +14.7 ps
================================= ====================== ======================

Flat, the check gives ``scan_en`` hold +465.5 ps (SS) and +210.8 ps (FF)
into the partitions and +78.4 and +23.2 ps into the top, setup at least
+4,194.2 ps. Sign-off's sdc, constrained, exceptions and slack checks pass
on both trial levels in both modes. Its worst shift figures were setup
+3.905 ns on ``scan_en`` and hold +11.0 ps on a data path at the
partition, and setup +4.32 ns on ``scan_en`` into ``apb_pslverr`` and hold
+13.4 ps on a scan path at the top. The shift views carry the arcs, which
agree with their routed databases within 0.1 ps (partition SS hold
58.3 ps and setup 917.6 ps against ``clk``).

The top's functional setup came out at +28.6 ps, against +73.0 ps for the
spares top built the same day without the setting. A second top with the
setting on and the spares partition's views gave +38.5 ps. The shift passes
left functional setup where it was (at the tree 25.6 and 24.4 ps, before
and after alike).
The difference arises at global route, where the spares top entered the
repair at 15.1 ps and left it at 67.7 ps after a sizing pass, and the
second top entered at 15.3 ps and left at 35.2 ps. Both figures are over
the release's 20 ps goal.

The ECO path was run once on release 1.3's detailed-routed databases with
the setting on, in a scratch folder::

    feq_part  before  ... shift hold WNS -40.3 ps (SS and FF)
              after   ... shift hold WNS 4.4 ps (SS and FF)
              result  0 resized, 3 added, 0 removed, 5 nets routed again
    feq_top   before  ... shift hold WNS -65.0 ps (SS and FF)
              after   ... shift hold WNS 7.7 ps (SS and FF)
              result  0 resized, 5 added, 0 removed, 6 nets routed again

Functional setup and hold stayed as they were, and the router left no
violation.

Checks and their faults
-----------------------

* The flat check, with scan_en timed, gives the worst ``scan_en`` setup and
  hold slack into the partitions and into the top as items of the shift
  runs. It fails on release 1.3's layouts (hold -73.5 ps at SS, -46.9 ps
  at FF) and on ``scan_en_held``, a patch that holds ``scan_en`` in the
  top's shift constraints again (``no path into the partitions, no path
  into the top``).
* The view check requires ``scan_en`` setup and hold arcs in each shift
  view and on its routed database, clock by clock. The fault
  ``view_scan_en_held`` holds ``scan_en`` in the partition's view
  constraints. It fails six items (``no arc from the view or the routed
  side``), where the port comparison alone passed all 48 items.
* The crossings check takes ``scan_en`` as 0 in every mode, through the
  ``[[inserted]]`` table. With only a ``clk`` delay on ``scan_en`` it still
  passed, and an entry naming ``scan_en`` failed as matching nothing. The
  top's configuration therefore has no entry, with a note why.

Not run
-------

Release 1.4's layouts, whole sign-off, the scan shift simulation and the
other own checks on the trial layouts were not run. ``check-flat-timing-lp``
and ``check-views-lp``, which the two faults call, are left to the make
rules of release 1.4.
