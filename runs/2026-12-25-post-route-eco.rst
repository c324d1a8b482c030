Post-route ECO stage
====================

Both levels gained a stage between detailed routing and fill,
``13_eco`` (``flow/common/eco.tcl``, called by ``flow/feq_part/eco.tcl``
and ``flow/feq_top/eco.tcl``). It extracts the routed database with the
kit's rules, times setup at SS and hold at FF with the level's functional
constraints, and counts slew, capacitance and fanout violations. Anything
violated is repaired in this order: setup by sizing alone, setup with
buffers if sizing left a miss, hold, then design rules. Cells that the
repair does not touch are locked while the detailed placer makes room, the
wires of every net on a changed cell are removed, and only those nets are
routed again. ``reports/eco.rpt`` gives the figures before and after and
one line for every resized, added or removed cell, or says that nothing
changed.

On the final layouts of commit 0e430e6 nothing was violated at either
level, so both databases pass through unchanged::

    feq_part  before  setup WNS 32.9 ps TNS 0.0 ps (SS), hold WNS 11.2 ps TNS 0.0 ps (FF), 0 slew, 0 capacitance, 0 fanout
              result  no change, since nothing is violated on the routed database
    feq_top   before  setup WNS 74.1 ps TNS 0.0 ps (SS), hold WNS 13.1 ps TNS 0.0 ps (FF), 0 slew, 0 capacitance, 0 fanout
              result  no change, since nothing is violated on the routed database

The repair path was exercised once on a database made to fail: the
partition's routed database with its clock tightened from 888.9 to 850 ps
and its hold uncertainty raised from 10 to 25 ps, in a scratch folder.

========================== ================= ================
figure                     before            after
========================== ================= ================
setup WNS at SS            -6.0 ps           +2.1 ps
setup TNS at SS            -62.1 ps          0
hold WNS at FF             -3.8 ps           +1.2 ps
hold TNS at FF             -15.9 ps          0
cells resized              (26 setup ends)   131
hold buffers added         (152 hold ends)   735
nets routed again                            1,794
router violations          0                 0
========================== ================= ================

Setup was closed by sizing alone (50 cells, 39 of them a faster threshold),
so no setup buffer was added. The hold repair aims 2 ps past zero and reported
that some ends stayed inside that margin, though none missed. A first try
with 5 ps margins touched 756 hold ends and added 1,341 buffers for the same
misses, so the margins were cut to 2 ps. The stage took 8 s at the
partition.
