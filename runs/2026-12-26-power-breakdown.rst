Power breakdown of release 1.3
==============================

Release 1.3 draws 37.79 mW a partition and 185.78 mW over the die in the
peak window of the workload at 833.3 ps (5,039 to 6,902 ns, about 2,236
cycles of line-rate random 64-QAM while every inversion unit runs an
update). Both figures come from the sign-off run of ``make signoff`` on a
clean checkout of 75eed35 (``feq_part_spares`` and ``feq_top_eco2``). We
broke them down by group, unit and macro from the same run's per-instance
power table, which sign-off computed with the workload's activity, and the
final netlists, before any change of release 1.4. Every figure rests on
the typical-only SRAM views and is an estimate.

The breakdown is ``scripts/power_breakdown.py``, run on both levels by::

    make power-breakdown-1300 BREAKDOWN_SIGNOFF=/var/cache/feq-rel13-build/signoff \
      BREAKDOWN_LAYOUTS=/var/cache/feq-rel13-build

which wrote ``build/lp_power/feq_part_spares.rst`` and
``build/lp_power/feq_top_eco2.rst`` and printed::

    PASS breakdown feq_part_spares: total 37.786 mW, sign-off 37.786 mW, 0.000 % apart (at most 0.1 %), 0 instances without power
    PASS breakdown feq_top_eco2: total 185.779 mW, sign-off 185.779 mW, 0.000 % apart (at most 0.1 %), 0 instances without power

Method
------

* Groups. The clock tree is every buffer and inverter on the walk back from
  a clock pin (flops, clock gates, SRAMs and, at the top, the partitions).
  Clock gates are the ICG cells, registers the flops and latches, macros the
  SRAMs and, at the top, the four partitions. The rest is combinational,
  spare and tie cells included. Sign-off's clock group is every instance
  with a clock on an output pin. Both definitions hold the same cells here
  (159 in the partition, 231 at the top), so clock tree and clock gates
  together give sign-off's clock figure.
* Partitions at the top. The top's table gives each partition zero, as in
  sign-off, and the breakdown takes each one's power from the partition's
  own report. The top's internal, switching and leakage figures in
  sign-off cover its own cells only, and are compared that way.
* Units. Synthesis flattened both netlists and the flow renamed the nets,
  so no net carries a hierarchical name (nets are ``_N_``, ``netN``, ports
  and clock nets). Registers, SRAMs and clock gates keep theirs. A logic
  cell takes the unit of the registers and SRAMs that it feeds through logic
  alone, else the one unit that both feeds it and is fed by it, else the
  unit that feeds it. Scan pins are not followed, nor the partitions' pins
  at the top. Repair buffers (``rebufferN``, ``holdN``, ``load_slewN``)
  are attributed in the same way. The scan enable tree and the buffers of
  the scan chains form a line of their own, as do the spare groups and the
  clock tree.
* Enable banks. Flops that synthesis built with a load enable keep it in
  their name (``$_DFFE_PP_``). A bank is one register's flops. Twice the
  bank's highest toggle rate a cycle, read from sign-off's activity of the
  window, stands in for how often it loads, because a bit of random data
  changes on half its loads. A gate saves the clock pin power of an idle
  flop in the cycles without a load (1.45 uW at 1.2 GHz, the median of the
  flops that never toggle, and the same as an idle spare flop) and costs a
  closed gate (the level's lowest ICG, 0.64 uW in the partition).

Agreement with sign-off
-----------------------

Every figure agrees with sign-off's at both levels. The largest difference
is 1.3e-6 mW, from the rounding of the power table.

====================== ============ =========== ============ ===========
figure (mW)            partition    sign-off    die          sign-off
====================== ============ =========== ============ ===========
power_mw               37.786       37.786      185.779      185.779
internal_power_mw      29.336       29.336      29.928       29.928
switching_power_mw     7.349        7.349       3.632        3.632
leakage_power_mw       1.100        1.100       1.076        1.076
clock_power_mw         3.415        3.415       1.472        1.472
sequential_power_mw    8.496        8.496       2.514        2.514
combinational_power_mw 7.559        7.559       3.661        3.661
macro_power_mw         18.316       18.316      178.132      178.132
====================== ============ =========== ============ ===========

The die's internal, switching and leakage rows are the top's own cells.
Its macro row holds the four partitions (4 x 37.786 mW) and the top's
eight SRAMs.

Partition
---------

============= ====== =========== ============ ========== ========
group         cells  internal mW switching mW leakage mW total mW
============= ====== =========== ============ ========== ========
clock tree    149    1.212       2.177        0.006      3.395
clock gates   10     0.011       0.008        0.000      0.019
registers     4,905  7.858       0.629        0.008      8.496
combinational 27,700 3.042       4.463        0.055      7.559
SRAMs         8      17.213      0.072        1.031      18.316
leakage                                       1.100
total         32,772 29.336      7.349        1.100      37.786
============= ====== =========== ============ ========== ========

The SRAMs take 48% of the partition and the registers 22%. Of the 1.100 mW
of leakage, 1.031 mW is the SRAMs' (0.129 mW each), so the standard cells
leak 0.069 mW.

============ ====== ======== ============= ====== ========== ========== ========
unit         cells  register combinational SRAM   clock gate clock tree total
============ ====== ======== ============= ====== ========== ========== ========
u_coef       363    0.207    0.054         7.313  0.007                 7.580
u_avg        9,025  3.124    0.010         4.233  0.004                 7.372
u_delay      635    0.350    0.215         6.771  0.008                 7.343
u_eq         4,724  1.108    2.513                                      3.621
u_rot        6,377  0.906    2.681                                      3.588
u_inv        8,049  2.011    1.407                                      3.418
u_pilot      1,540  0.475    0.395                                      0.870
u_in         315    0.143    0.169                                      0.312
u_ls         308    0.071    0.089                                      0.160
u_ctrl       123    0.035    0.000                                      0.035
top level    20     0.002    0.000                                      0.002
spare cells  585    0.065    0.000                                      0.065
scan         556             0.026                                      0.026
clock tree   149                                             3.395      3.395
unattributed 3                                                          0.000
total        32,772 8.496    7.559         18.316 0.019      3.395      37.786
============ ====== ======== ============= ====== ========== ========== ========

Figures in mW. The top level line is the partition's reset register and its
buffer tree. Three cells stayed unattributed (the ``part_id`` logic, which
feeds several units from a port), with no power in the window.

=============================== ============ ======== ========= ======== =====
SRAM                            cell         internal switching leakage  total
=============================== ============ ======== ========= ======== =====
u_avg.u_col_x.u_ram             fakeram7     1.986    0.001     0.129    2.116
u_avg.u_col_y.u_ram             fakeram7     1.986    0.002     0.129    2.117
u_coef.g_ram[0].u_sram.u_ram    fakeram7     0.165    0.000     0.129    0.294
u_coef.g_ram[1].u_sram.u_ram    fakeram7     0.165    0.000     0.129    0.294
u_coef.g_ram[2].u_sram.u_ram    fakeram7     3.228    0.006     0.129    3.363
u_coef.g_ram[3].u_sram.u_ram    fakeram7     3.228    0.006     0.129    3.363
u_delay.g_ram[0].u_sram.u_ram   fakeregfile  3.228    0.022     0.129    3.379
u_delay.g_ram[1].u_sram.u_ram   fakeregfile  3.228    0.035     0.129    3.392
=============================== ============ ======== ========= ======== =====

Figures in mW. A macro clocked in every cycle draws 3.228 mW internal. The column macros
draw 1.986 mW, 61.5% of that, which is the duty of their wrapper gates'
enable in the same activity (0.615).

No flop of the partition is behind a clock gate. The ten gates are the SRAM
wrappers' own.

=========== ===== =========== ============= =========================== =================
unit        flops load enable behind a gate ungated banks of 8 or more  their power mW
=========== ===== =========== ============= =========================== =================
u_avg       2,139 2,050       0             31 banks, 2,014 flops       2.933
u_inv       1,273 764         0             9 banks, 732 flops          1.002
u_rot       438   128         0             2 banks, 128 flops          0.190
u_eq        410   0           0
u_pilot     248   171         0             5 banks, 168 flops          0.232
u_delay     125   21          0             2 banks, 16 flops           0.023
u_coef      98    0           0
u_in        55    20          0             1 bank, 11 flops            0.028
u_ls        49    48          0             1 bank, 40 flops            0.058
spare cells 45    0           0
u_ctrl      24    17          0
top level   1     0           0
total       4,905 3,219       0             51 banks, 3,109 flops       4.466
=========== ===== =========== ============= =========================== =================

Top and die
-----------

============= ====== =========== ============ ========== ========
group         cells  internal mW switching mW leakage mW total mW
============= ====== =========== ============ ========== ========
clock tree    221    0.611       0.714        0.007      1.332
clock gates   10     0.021       0.119        0.000      0.140
registers     3,229  2.220       0.291        0.003      2.514
combinational 16,276 1.252       2.374        0.035      3.661
SRAMs         8      25.824      0.134        1.031      26.989
partitions    4      117.346     29.396       4.401      151.143
leakage                                       5.477
total         19,748 147.273     33.028       5.477      185.779
============= ====== =========== ============ ========== ========

The top's own cells and SRAMs draw 34.64 mW, of which the SRAMs take
26.99 mW.

============ ====== ======== ============= ======= ========== ========== ========
unit         cells  register combinational macro   clock gate clock tree total
============ ====== ======== ============= ======= ========== ========== ========
u_part0..3   4                             37.786                        37.786 each
u_reorder    1,926  0.738    1.220         26.989  0.139                 29.085
u_top_in     1,787  0.661    1.304                                       1.965
u_top_out    1,354  0.647    1.015                                       1.662
u_cpe        11,311 0.269    0.072                 0.001                 0.342
u_apb        481    0.098    0.001                                       0.098
u_edge       1,200  0.018    0.000                                       0.018
u_reset      28     0.009    0.000                                       0.009
spare cells  624    0.075    0.022                                       0.097
scan         708             0.028                                       0.028
clock tree   221                                              1.332      1.332
unattributed 104                                                         0.000
total        19,748 2.514    3.661         178.132  0.140     1.332      185.779
============ ====== ======== ============= ======= ========== ========== ========

Figures in mW. The 104 unattributed cells are 93 tie cells, most of them
at the partitions' pins, and 11 buffers of constant APB read data, none of
which switches in the window. The spare cells line holds all 624 spares,
the 66 that ECO 2 put to use included. Each of
the eight reorder SRAMs draws 3.36 to 3.38 mW, so each is clocked in every
cycle.

========= ===== =========== ============= ===== ===========================
unit      flops load enable behind a gate gates ungated banks of 8 or more
========= ===== =========== ============= ===== ===========================
u_cpe     1,735 64          1,722         1
u_edge    492   0           480           1
u_reorder 311   9           0             0
u_top_in  263   1           0             0
u_top_out 262   0           0             0
u_apb     108   81          0             0     4 banks, 56 flops, 0.055 mW
others    58    0           0             0
total     3,229 155         2,202         2
========= ===== =========== ============= ===== ===========================

The top's data gates of ``u_cpe`` and ``u_edge`` already hold 68% of its
flops, which draw 0.29 mW together. The other flops load in every cycle at
line rate and have no enable.

Where release 1.4's savings can come from
------------------------------------------

================================ ================================== =========== ===========
change                           line it lowers (release 1.3)       partition   die
================================ ================================== =========== ===========
column reads                     SRAMs, u_avg's columns (4.23 mW)   3.20 mW     12.79 mW
clock gates on enable banks      registers (8.50 mW, top 2.51 mW)   4.33 mW     17.38 mW
post-route downsizing            combinational (7.56, top 3.66 mW)  0.33 mW     1.55 mW
Vt recovery                      leakage and internal of SLVT cells 0.10 mW     0.42 mW
total                                                               7.96 mW     32.14 mW
================================ ================================== =========== ===========

* Column reads. Each column macro is clocked in 61.5% of the window's
  cycles, where an update needs each bin once a phase, about 12%. At 12%
  a macro would draw 0.387 mW internal instead of 1.986 mW, so the two
  save 3.20 mW a partition and 12.79 mW over the die at 1.2 GHz.
* Clock gating. The partition's ungated enable banks draw 4.47 mW, and
  their estimated load share in the window is 0% in ``u_avg`` and
  ``u_ls`` (no training in the window), 3.5% in ``u_inv``, 6.6% in
  ``u_pilot`` (a pilot term in 16 bins), 1.0% in ``u_rot`` and 100% in
  ``u_in``. A gate on each bank saves 4.33 mW a partition (u_avg 2.91,
  u_inv 0.96, u_pilot 0.21, u_rot 0.18, u_ls 0.06, u_delay 0.02), net of
  51 closed gates. At the top only ``u_apb``'s settings banks on clk remain
  (0.05 mW). The load share is an estimate from toggles, and a load that
  keeps the old value does not show in it. The clock tree line can fall
  too, since the gated banks hold 63% of the partition's flops and the tree
  switches 2.18 mW, but we count none of it until a layout shows how the
  tree is rebuilt through the gates.
* Post-route downsizing. Cells at drive 2 or more outside the clock tree,
  hold buffers and spares draw 3.32 mW in the partition (logic 2.25 mW,
  repair buffers 1.00 mW) and 2.25 mW at the top (slew repair buffers
  1.23 mW). We take 10% of it, as if a quarter of these cells stepped down
  one drive and lost about 40% of their power. No sizing run stands behind
  this figure.
* Vt recovery. The partition has 6,355 SLVT cells (19.4%; 19.5% over both
  levels), which leak 0.059 mW of the standard cells' 0.069 mW and draw
  2.79 mW internal. An SLVT cell leaks about ten times its LVT twin
  (INVx1 3.32 against 0.33 nW, SDFHx1 25.9 against 2.56 nW in the window)
  and, in the kit's INVx1 tables, takes about 5% more internal energy. If
  half of them move to LVT, the partition saves about 0.10 mW and the top
  (4,000 SLVT cells, 0.041 mW leakage, 0.68 mW internal) about 0.035 mW.
  Leakage at the typical corner is small in this kit, so Vt recovery is
  mainly a timing budget for downsizing.

These estimates leave a partition near 29.8 mW against its goal of
34.5 mW, and the die near 153.6 mW against 172.5 mW. Gating is the largest
line by this estimate, ahead of the column reads. The top's own 34.64 mW
must fall by 0.14 mW if every partition lands exactly on its goal. Its
estimated saving (0.05 mW gating, 0.22 mW downsizing, 0.035 mW Vt) covers
that by little, and rests mostly on the downsizing figure, which is the
least certain.

Check seen to fail
------------------

``make power-breakdown-fault`` copies the partition's power table and cuts
its last thousandth of rows (247 of 247,949, ``u_rot``'s last flops), as a
copy that stopped short. The breakdown on it then fails::

    make power-breakdown-1300 BREAKDOWN_SIGNOFF=/var/cache/feq-rel13-build/signoff \
      BREAKDOWN_LAYOUTS=/var/cache/feq-rel13-build BREAKDOWN_PART_INSTANCES=build/lp_power/fault/instances.tsv
    FAIL breakdown feq_part_spares: total 37.383 mW, sign-off 37.786 mW, 1.065 % apart (at most 0.1 %), 247 instances without power
    make: *** [mk/lp_power.mk:14: power-breakdown-1300] Error 1

Not run
-------

No power run was made for this record. Every figure comes from the tables
of the release 1.3 sign-off run. The attribution of logic cells to units
could not be checked against a hierarchical netlist, since none is kept.
The savings are estimates, and no RTL, gating or sizing change was tried.

Before and after by line
------------------------

Release 1.4's column comes from the same script on its sign-off run of
``make signoff`` in a clean checkout of 09bc240 (the top's whole run done
again at f9da68f), ``make power-breakdown-1400``, whose totals agree with
sign-off's to 0.000%. The die's lines add the top's own cells and the four
partitions.

=================================== ============= ============= ============= =============
line (mW)                           partition 1.3 partition 1.4 die 1.3       die 1.4
=================================== ============= ============= ============= =============
clock tree                          3.395         1.674         14.91         8.12
clock gates                         0.019         0.042         0.22          0.31
registers                           8.496         4.069         36.50         18.82
of which ungated enable banks       4.466         0.000         17.92         0.00
combinational                       7.559         7.535         33.90         33.62
SRAMs                               18.316        14.982        100.25        86.92
of which u_avg's column SRAMs       4.233         0.936         16.93         3.74
leakage (in the lines above)        1.100         1.082         5.48          5.38
total                               37.786        28.302        185.78        147.78
=================================== ============= ============= ============= =============

The column reads took 3.30 mW from the partition's SRAMs against the 3.2 mW
expected. The gates took 4.43 mW from the registers and 1.72 mW from the
clock tree, against 4.3 mW expected for the registers alone, since each
closed gate also stills the tree below it. Combinational power barely moved:
recovery's slower threshold voltages and smaller cells gave back about what
the 1,473 added hold buffers of the gated partition draw. The die fell by
38.0 mW (20.5%), 37.9 mW of it in the four partitions and 0.07 mW in the top's
own cells and SRAMs (34.64 to 34.57 mW).
