DRC beyond the default draw
===========================

The command's drc check runs the deck on sampled windows of 10 um: 36 of the
partition's 162 and 156 of the top's 779. Each ``--seed`` draws other
windows. We ran two more draws at each level, each ``--only drc`` with its
own ``--out``, first on the layouts of the final run at RTL freeze and then
on the final layouts (built at commit 0e430e6, the same layout as every later
commit's).

============ ================= ============ ========= ============ ==============
level        layout            draw         windows   markers      stock markers
============ ================= ============ ========= ============ ==============
feq_part     RTL freeze        seed 2       36        0            19,896
feq_part     RTL freeze        seed 3       36        0            20,849
feq_top      RTL freeze        seed 2       156       4,711 M4.W.3 473,367
feq_part     final             default      36        0            21,151
feq_part     final             seed 2       36        0            19,939
feq_part     final             seed 3       36        0            21,369
feq_top      final             default      156       0            478,299
feq_top      final             seed 2       156       0            474,353
feq_top      final             seed 3       156       0            475,479
============ ================= ============ ========= ============ ==============

The only class that any draw showed is M4.W.3 at the top, on the register
files' supply bars, whose cause and fix are in "Top DRC: M4 landings over the
SRAM supply bars". On the final layouts every draw passes. Stock markers are
those of the 11 (partition) or 14 (top) rules that the kit's own blocks break
too, which the command does not judge.

Three draws at each level still leave windows unchecked: the draws may
overlap, and we did not merge them into one map of covered windows, so
coverage is not claimed beyond each draw's count. Each draw took 4.5 to 7.5
minutes at the partition and 13 to 23 minutes at the top, at 3 to 8 threads.
