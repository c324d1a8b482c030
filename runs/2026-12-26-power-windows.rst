Power of the training window and of the whole workload
======================================================

Release 1.4 signs off power in the peak window of the workload. Beside it we
report, with no target, the power of the training pair's window and the
average over the whole workload, and we check IR at 1.25 times the training
window where it draws more than the peak. All figures below are from the
layouts that ``make lp`` built at a8bbb20 (column read and clock gating in
the RTL, recovery after routing), copied into our build before any later
rebuild (``14_fill.def`` SHA-256 0728c2ce of the partition and 74be9c79 of
the top). Every figure rests on the typical-only SRAM views and is an
estimate, and glitches are left out, as sign-off's notes say.

Windows
-------

The bench prints only the peak window, so we run the workload again in the
simulator with a probe (``tests/windows/window_probe.sv``) bound into the
bench. It records the clock edges at which the top samples the training
beats at ``in_`` and the edges of every column SRAM write in the four
partitions. ``make power-windows-lp`` writes the windows to
``build/power_windows/windows.txt``.

We take the pair whose update holds the peak window (pair 2 of 3). The
training window starts at the edge that samples beat 0 of its X symbol and
ends at the edge of its last column write, which is bin 3 of the Y symbol,
21 cycles after the Y symbol's last beat. The average window is the whole
run, reset and start-up included.

=========== ================ ================ ========= ==================================
window      from (ns)        to (ns)          cycles    content
=========== ================ ================ ========= ==================================
peak        5,039            6,902            2,236     64-QAM, every inversion unit busy
training    4,659.397        4,889.388        276       pair 2, cycles 5,592 to 5,868
average     0                11,726.031       14,072    whole workload run
=========== ================ ================ ========= ==================================

Sign-off's own run of the netlist shows the same stimulus (``NOTE symbol
43 at cycle 5592 taken as X``, ``symbol 44 at cycle 5720 taken as Y``,
``FIGURE peak_start_ns 5039``), and its notes confirm each window::

    note: activity is counted from 4659.4 to 4889.39 ns of the run's 11726

Power runs
----------

A ``[vars]`` entry can't carry a time into ``from_ns``, because the
substituted text stays a string and is read as a figure's name::

    error run: power.from_ns must be a time within the run's 11726 ns, or the name of a FIGURE that the run prints

So the peak's ``[power]`` table moved to ``signoff/windows/peak.toml``, and
both configurations include it through ``power_window``. The window script
writes a table for each window, and ``make power-train-lp`` and
``power-average-lp`` run ``--only power`` on both levels with
``-D power_window=...``, into ``build/signoff/feq_*_lp_train`` and
``_average``.

The top did not take the partition's figure from a power-only report. With
the partition's report named through ``part_report`` the top's run said
``the power of feq_part ... is only what Liberty and power.macro_mw state``
and counted the partitions at 0 (34.70 mW), where release 1.3's run on a
whole partition sign-off said ``each feq_part counts with the 37.79 mW of
its own run``. The top's table of each window therefore gives the
partition's figure of the same window as ``macro_mw.feq_part``. Its
instance table still lists the partitions at 0, so the IR check adds the
partition's own table as before. ``make power-peak-window-lp`` runs the
peak the same way, so that all three windows come from one build.

Results
-------

================================ ========== ========== ==========
power (mW)                       peak       training   average
================================ ========== ========== ==========
partition                        28.123     31.140     24.832
top's own cells and SRAMs        34.701     34.881     33.683
die (top with four partitions)   147.192    159.440    133.011
================================ ========== ========== ==========

The training window draws 3.0 mW a partition more than the peak (10.7%)
and 12.2 mW more over the die. The instance tables show where:

========================================= ========== ==========
partition line (mW)                       peak       training
========================================= ========== ==========
column SRAMs ``u_avg.u_col_x``, ``_y``    0.94       3.25
``feq_avg`` registers                     0.14       1.88
clock tree                                1.83       2.54
combinational                             7.16       6.03
coefficient SRAMs ``g_ram[0]``, ``[1]``   0.59       0.26
========================================= ========== ==========

During the pair both column SRAMs are written every cycle and the
averaging registers load every cycle, so their clock gates stay open. In
the peak window the column read sends each bin to the SRAMs once a phase.
The combinational line is lower in training, when the inversion is idle.

IR at 1.25 times the training window
------------------------------------

Both levels draw more in the training window, so we ran the project's IR
check on that window's tables (``make check-ir-train-lp``, reports in
``build/checks_lp_train``) beside the peak's (``make check-ir-lp``). Both
pass::

    PASS ir VDD partition cells at 1.25 x the training window: 8.33 mV, 1.190 % (0.354 % inside the partition at clkbuf_leaf_3__05412_ + 0.835 % at u_part1's pins); limit 3 %
    PASS ir VSS top cells at 1.25 x the training window: 9.50 mV, 1.358 % (at _17053_); limit 3 %

=================================== ================ ================
worst drop at 1.25 x, limit 3%      peak             training window
=================================== ================ ================
load, partition and die (mW)        35.15, 183.99    38.92, 199.30
VDD, partition cells                1.070 %          1.190 %
VSS, partition cells                1.113 %          1.191 %
VDD, top cells                      1.329 %          1.350 %
VSS, top cells                      1.338 %          1.358 %
=================================== ================ ================

Faults
------

* ``make power-windows-fault`` gives the window script a run whose pair
  wrote no column, and the script fails it (``FAIL pair 2 has 256 training
  beats and writes from cycle -1``).
* ``make check-ir-train-lp-fault`` gives the IR check the training
  window's partition table in milliwatts, and the check fails it
  (``FAIL ir VDD partition cells at 1.25 x the training window: 8202.37
  mV``).

Not run
-------

* No whole sign-off ran on these layouts here, so the peak figures are
  from ``--only power`` runs on them and not from a sign-off report.
* The figures hold for a8bbb20's layouts only. The windows depend on the
  bench and the period alone, and the power runs must be repeated on each
  new layout.
* The first and third pairs were not measured. The first follows start-up
  with no data before it, and the third falls outside the peak's update.
