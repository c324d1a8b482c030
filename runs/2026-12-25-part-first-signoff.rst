Partition: first whole sign-off
===============================

The first whole ``signoff run signoff/feq_part.toml`` (commit 5e2dfe5, on the
routed partition of that commit) passed 25 checks and failed three.

Failing items
-------------

::

    FAIL  ir        drop/VDD: 0.64029 % (at most 0.6), 4.48 mV at clkbuf_leaf_51_clk (81.108, 39.69)
                    drop/VSS: 0.63543 % (at most 0.6), 4.45 mV at rebuffer3806 (135.945, 39.42)
    ERROR mutants   with no mutant on, run test=workload of feq_tb does not pass on the RTL as
                    Yosys reads it: ... symbol 25 beat 0: bin 0 X I expected -10 got -29
    ERROR record    runs/signoff.csv has no row for feq_part

Diagnosis and fixes
-------------------

* IR: the worst drops lay in the middle rows between two M6 straps, 5.4 um
  apart, with M5 straps at the same pitch. The grid-only analysis of the first
  floorplan had already shown only 0.02% of margin. M5 straps now repeat every
  2.7 um and the M6 straps moved to a 2.5 um offset (commit f5b34c4). A run of
  ``--only power,ir`` on the rerouted partition then read 0.288%.
* Mutants: the mutant check simulates the RTL as its Yosys front end reads it.
  Read that way, the inversion unit wrote only the first 12-bit field of each
  coefficient word; the rest stayed zero. Replacing the units one at a time
  with their Yosys reading found the unit, and the unit bench on its Yosys
  reading found the statement: a slice whose start was twelve times the field
  index. Each field now has a constant slice (commit e7f0678), and the
  workload passes on the Yosys reading.
* Record: no ``runs/signoff.csv`` exists until a run is recorded.

============================== ========== =========
figure                         before     after
============================== ========== =========
static drop VDD                0.640%     0.288%
power in the peak window       34.89 mW   34.97 mW
setup WNS at SS (sign-off)     +39.6 ps   see runs
hold WNS (sign-off)            +8.9 ps    see runs
============================== ========== =========

Not checked in this run: the partition as a hardened block at the top
(``levels``), which needs the top's own run.

SRAM power in the peak window
-----------------------------

From the per-instance table of the ``--only power,ir`` run on the rerouted
partition (commit f5b34c4), in the workload's window from 5,370 to 7,357 ns
(data at line rate, the inversion running). Every figure rests on the
typical-only SRAM views and is an estimate.

================================= ================== ========= ===========================
instance                          macro              power     access in the window
================================= ================== ========= ===========================
``u_avg.u_col_x.u_ram``           fakeram7_128x64    1.99 mW   read by the inversion
``u_avg.u_col_y.u_ram``           fakeram7_128x64    1.99 mW   read by the inversion
``u_coef.g_ram[0].u_sram.u_ram``  fakeram7_128x64    0.28 mW   next bank, written per bin
``u_coef.g_ram[1].u_sram.u_ram``  fakeram7_128x64    0.28 mW   next bank, written per bin
``u_coef.g_ram[2].u_sram.u_ram``  fakeram7_128x64    3.16 mW   active bank, read every beat
``u_coef.g_ram[3].u_sram.u_ram``  fakeram7_128x64    3.16 mW   active bank, read every beat
``u_delay.g_ram[0].u_sram.u_ram`` fakeregfile_128x64 3.16 mW   one port of two each cycle
``u_delay.g_ram[1].u_sram.u_ram`` fakeregfile_128x64 3.17 mW   one port of two each cycle
================================= ================== ========= ===========================

The eight macros draw 17.2 mW of the partition's 35.0 mW. Gated clocks keep
the idle macros at their leakage (0.13 mW each) plus what their accesses
cost, as the design review's first finding asked.
