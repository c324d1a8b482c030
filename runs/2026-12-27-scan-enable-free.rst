Scan enable free in shift, releases 1.0 to 1.3
==============================================

The shift constraints of releases 1.0 to 1.3 (``constraints/feq_top_shift.sdc``,
``feq_part_shift.sdc`` and the 1,200 MHz files) hold ``scan_en`` at 1 by case
analysis, and the Makefile lays these releases out with
``SCAN_EN_SHIFT=held``. No layout stage repairs hold on ``scan_en``'s own
paths in shift, and no sign-off run times them. Release 1.4 and later time
``scan_en`` free in shift and repair it in the layout (run record "Scan
enable timed in shift").

``make scan-en-free`` times each top of releases 1.0 to 1.3 flat in shift at
SS and FF under release 1.4's shift constraints
(``constraints/feq_top_lp_shift.sdc``), with the flat check's ``scan_en``
items, and fails where any misses. On the layouts built at c774d65
(3 min 8 s at 4 threads):

================= =============== =============== ================= ================
top               hold FF, top    hold SS, top    hold FF, parts    setup SS
================= =============== =============== ================= ================
feq_top           +39.5 ps        +94.7 ps        +137.1 ps         +4,040.4 ps
feq_top_eco1      +39.5 ps        +93.2 ps        +137.0 ps         +4,040.6 ps
feq_top_1200      +33.9 ps        +70.2 ps        +131.4 ps         +4,083.3 ps
feq_top_spares    -42.8 ps        -64.6 ps        +196.3 ps         +4,045.9 ps
feq_top_eco2      -42.8 ps        -64.8 ps        +196.9 ps         +4,045.6 ps
================= =============== =============== ================= ================

The two release 1.3 tops miss at one end, the SE pin of ``spare_0_6_flop``,
which sits on the port's own net beside the ``scan_en`` pin (TNS equals
WNS)::

    FAIL hold shift ss: WNS -64.6 ps, TNS -64.6 ps at spare_0_6_flop/SE;
         partition 38.5 ps, top 36.3 ps, flat -100.9 ps from the worse level
    FAIL scan_en hold shift ff: 196.3 ps into the partitions at
         u_part0/spare_3_19_flop/SE (19668 ends), -42.8 ps into the top at
         spare_0_6_flop/SE (3239 ends)

Every other item of these runs passed, ``scan_en``'s setup included. The
miss is not repaired: the ECO 2 top is a metal-only change on the spares
top, and neither sign-off configuration times ``scan_en`` in shift. Both
releases' notes and the README list it.
