Grade 1,200 MHz closure
=======================

The grade puts the release 1.1 function (the partition from ``rtl/``, the
top from the ECO 1 copy) through the release's flow with ``clk`` at
833.3 ps: ``make grade1200`` at commit 747a8a6, the grade's constraints
(``constraints/feq_*_1200_*.sdc``) and folders ``build/synth_1200``,
``build/feq_part_1200`` and ``build/feq_top_1200``.

Starting point
--------------

The flat check of both levels, run with the grade's functional constraints
on the release 1.1 layouts (the released partition and the ECO 1 top), at
SS::

    FAIL setup func ss: WNS -22.7 ps, TNS -4654.8 ps at
      u_part3/u_rot.g_pol[0].u_multiply.s152_re_low[25]$_DFF_P_/D;
      partition 32.9 ps, top 74.0 ps, flat -55.6 ps from the worse level

Every path loses the 55.6 ps of the shorter period, so the partition's
rotator multiplier misses by 22.7 ps and the top keeps 74.0 - 55.6 =
18.4 ps.

Synthesis
---------

Given 833.3 ps, synthesis picks faster cells on the products' critical
stages. Its own estimate meets the period with 1 ps to spare at both levels.

============================ =============== ===============
partition, synthesized       888.9 ps        833.3 ps
============================ =============== ===============
cells                        28,294          28,563
cell area                    4,073.9 um2     4,097.0 um2
SLVT share                   16.0 %          18.8 %
============================ =============== ===============

The top from the ECO 1 copy has 14,483 cells (SLVT 13.7%).

Stages
------

Worst setup slack at SS and hold at FF from the flow's reports, functional
mode. Placement is timed with ideal clocks and before any repair; the clock
tree and global route stages repair setup with a 15 ps margin and hold with
10 ps, as in the release.

=========================== ================= ================= =================
stage                       partition setup   partition hold    top setup / hold
=========================== ================= ================= =================
placement (ideal clocks)    -22.5 ps          n/a               +14.8 ps / n/a
clock tree                  +17.5 ps          +15.0 ps          +23.5 / +15.0 ps
global route                +24.4 ps          +13.0 ps          +64.7 / +15.0 ps
routed, extracted           +30.9 ps          +11.0 ps          +67.3 / +13.6 ps
=========================== ================= ================= =================

The partition's worst paths by stage: after placement, the equalizer's
product (``u_eq.s2_data`` to ``u_eq.s3_re``); after the clock tree, the
rotator multiplier (``u_rot.phasor_current`` to ``s152_re_low``); after
global route, the pilot term (``u_eq.s5_data`` to ``u_pilot.s6_term``); on
the routed database, the inversion unit's multiplier
(``u_inv.g_mult[0].u_mult.a`` to ``sum_row[19]``), a chain of seven full
adders. No stage was left that a layout does not close, so no logic moved,
and none of the planned layout steps (more SLVT, useful skew, placing the
multipliers and clock gates) was tried. The post-route ECO stage found
nothing violated at either level.

Global route of the partition left 2 tracks of overflow after repair
(horizontal, at the east pins near x = 162 um), against 0 in the release;
the detailed router finished with 0 violations. The top had none.

Results
-------

============================ ================ ================
figure                       release 1.1      grade 1,200 MHz
============================ ================ ================
partition setup / hold       +32.9 / +11.2    +30.9 / +11.0 ps
top setup / hold             +74.0 / +6.7     +67.3 / +13.6 ps
flat setup (SS) / hold (FF)  +32.9 / +6.7     +30.9 / +11.0 ps
partition cells              31,773           32,235
top cells                    17,804           18,895
SLVT, both levels            16.5 %           22.3 % (ceiling 28 %)
partition utilization        53.0 %           53.3 %
============================ ================ ================

The flat figures come from the project's flat check (check-flat-timing)
with the grade's constraints. Pins and outline of both levels are the
release's: the DEF's PINS sections of both levels match the released
partition and the ECO 1 top byte for byte, and the partitions stand where
they stood.

Release builds unchanged
------------------------

The grade's make variables default to the release's values. A clean
checkout of 747a8a6, built with ``make route-part gds-part views-part
route-top gds-top views-top eco1 gds-eco1`` (3.8 min), gave netlists,
DEFs, SPEF and views byte for byte equal to the release 1.1 build of
293607f, at both levels and for the ECO 1 top. The GDS files differ only in
the date fields of their library and structure records.
