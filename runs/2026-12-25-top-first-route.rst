Top: first placement and first route
====================================

Placement
---------

The first placement of the top (commit 6d9d5f3) met the slow corner with
+28.9 ps, but its crossing report showed the partitions' outputs taking more
than the top's 400 ps share of a crossing::

    crossings  top share at most 464.5 ps in (u_part1/cpe_phasor_x_im[7]),
               635.1 ps out (u_part0/out_sym), of 400 ps

The reorder buffer selected its write lanes straight from ``u_part0``'s
``out_sym`` pin, so the pin's wire and 128 data multiplexers shared one cycle.
The partitions' outputs now land in a column register first, and the read
data passes the lane select straight into the column register of the output
path, which keeps the 290-cycle latency (commit 278192a). After the tree the
same crossing has +620 ps of slack at SS.

Route
-----

The first route of the top (commit 4ed65e7 scripts, before its pin fix) left
13 router markers, all at south-edge pins on M7. The power grid's M7 straps
run over the column's foot and are cut back around the pins, which left no
way in. The south pins now use M5 (``flow/feq_top/config.tcl``).

============================ ========== ==========
figure                       before     after
============================ ========== ==========
router markers               13         0
global-route overflow        0          0
setup WNS at SS              +29.7 ps   +79.0 ps
hold WNS at FF               +11.8 ps   +14.3 ps
top's own cells              22,775     17,474
============================ ========== ==========

The cell count moves between runs by up to 5,000 repair buffers, because
setup repair at global route buffers nets across the partitions; it stays
under the 30,000 limit.
