Partition: first routed database
================================

The first run of the partition through clock tree, routing and fill (commit
701b9ce flow plus the clock-tree and routing stages, 8 threads) met timing at
both corners but left five router markers.

Failing items
-------------

The router's last pass reported five spacing markers, each at the lowest
pin of the upper SRAM of a stacked pair (``u_avg.u_col_y``, ``u_coef``
``g_ram[1]`` and ``g_ram[3]``)::

    violation type: Wide metal spacing   layer M4
    rd_out[0] 0.048 um from the lower macro's M4 obstruction, 0.072 um asked

Diagnosis
---------

The pairs were abutted. The kit's SRAM view puts ``rd_out[0]`` 0.048 um above
its bottom edge, so an abutted pair leaves one M4 track between a pin and the
neighbour's M4 obstruction, where the wide-metal rule asks for 0.072 um.

Fix
---

The upper SRAM of each stacked pair now stands two M4 tracks (0.096 um) above
the lower one (``flow/feq_part/macros.tcl``, section Stacked pairs). The same
run also showed the two-port register file's M4 obstruction stopping 0.1 um
short of its edges, which caused some 660 markers in an earlier try; the
global-route stage extends it to the macro's edges in the database.

========================== ============ ==========
figure                     before       after
========================== ============ ==========
router markers             5            0
global-route overflow      1 gcell edge 0
setup WNS at SS            +32.9 ps     +33.6 ps
hold WNS at FF             +12.9 ps     +9.7 ps
========================== ============ ==========
