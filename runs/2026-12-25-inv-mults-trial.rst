Trial synthesis: choice of INV_MULTS
====================================

The requirements let the inversion unit have one to four multipliers, to be
chosen after trial synthesis so that a partition comes nearest 28,000 cells.
We synthesized the whole partition at the slow corner with the functional
constraints for M = 1, 2 and 4 (commit fab06b7, the
project's synthesis script, 4 threads). M = 3 was not run for the partition;
the inversion unit alone gave 13,125 cells at M = 3, more than at M = 4,
because a cycle then holds products of two bins.

== ======== ========= ============================ ==================
M  cells    registers area, cells and macros (um2)  update ready, U(M)
== ======== ========= ============================ ==================
1  26,798   4,798     6,518                        4,456 cycles
2  28,294   4,860     6,688                        2,536 cycles
4  31,378   5,112     7,111                        1,576 cycles
== ======== ========= ============================ ==================

M = 2 is 294 cells from 28,000 and M = 1 is 1,202 below, so M = 2 stays,
as planned. Every M met the synthesis estimate of the 888.9 ps clock.
