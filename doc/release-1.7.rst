Release 1.7
===========

Westbury-FEQ 1.7 carries release 1.6's function, with every one of its 40
memory macros the kit's two-port 128x64 register file
(``fakeregfile_128x64``) in place of the single-port SRAM: the six a
partition and the eight of the top's reorder buffer change, and the
partition's two delay macros already were register files. The register
file is the smaller macro (8.36 um by 33.6 um against 16.72 um by 21.6 um),
so the floorplan, macro placement, pins, grid, clock tree and layout of
both levels are designed again for it (``feq_part_rf``, ``feq_top_rf``,
``make rf``). Ports, registers, clocks, port budgets, cycle counts and the
ID (0x46455103) are release 1.6's.

The layouts and figures below come from the clean checkout in which
releases 1.5 and 1.6 were built, brought to commit e2c1dcd for the
register-file levels' build (byte for byte the DEFs of the main build),
unless a line names another commit.

Sign-off
--------

``make signoff``'s six earlier chains ran again in that checkout
(``SIGNOFF_ARGS=--record``), with no layout built again, and the
register-file levels' chain beside them. Running CI beside the chains ran
the machine out of memory, which killed the whole runs of
``feq_top_1200``, ``feq_top_spares``, ``feq_top_lp`` and ``feq_top_eco1``;
each ran again alone and passed, and the thirteen earlier configurations
gave SIGNOFF PASS. The register-file top's first whole run failed one
fault entry, whose patch named the compact top's shift constraints; with
a patch of its own (24d9d93) its whole run passed. The register-file
levels' whole runs and release runs, each with its own ``--out``::

    SIGNOFF PASS feq_part_rf: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS feq_top_rf: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS feq_part_rf: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS feq_top_rf: 32 passed; not applicable: antenna, rebuilt

Every own check of the chain passed: grid on the first floorplans, the RTL
comparison, the wrapper bench, the inversion unit's bench, power and IR of
the peak and training windows and of the whole workload, the own checks
(flat timing, clock, SLVT, layout, IR, spare inventory, hold buffers, setup
floor, gating report, status word, macro derate, register-file floorplan,
free rows), scan shift, four-state reset, the common-phase path and the
register files' faults. The run record "Release 1.7" in ``runs/`` has
every verdict line.

What changed
------------

* Wrapper: ``feq_sram_sp`` keeps its ports and single-port behaviour on the
  register file (``rf/rf_1_wrapper.patch``). A write drives the write port
  and a read the read port, each behind its own clock gate (``ce & we``,
  ``ce & ~we``), and the macro's port enables take the same terms with no
  ``scan_en`` term, so that in scan shift, where ``scan_en`` opens both
  gates, at most one port acts on an edge. The write mask is tied high from
  two tie cells a register file, outside its pin keep-out. No other RTL file
  changes (``make rf-rtl-diff``, ``rf/rtl_diff.rpt``).
* Verification: release 1.6's benches, model and unit benches, unchanged;
  a unit bench of the wrapper against the register file's model, with
  ``scan_en`` high in write, read and idle cycles (``make unit-rf``), seen
  to fail on a wrapper whose port enables follow ``scan_en`` (``make
  unit-rf-fault``, the design review's F3); the inversion unit's bench on
  the power copy's ports, run on the power copy and on the derivative
  (``make unit-inv-power``, ``unit-inv-rf``).
* Partition: 144.342 um by 82.08 um (11,847.6 um2). Four stacks of two
  register files, each counted as 125 rows: the column macros against the
  west edge facing the averaging and inversion, the coefficient banks about
  the channel of the bank select and the equalizer, and the delay line at
  the north edge facing the rotator and the port strip. Pin keep-outs of
  1.62 um hold the free rows at release 1.5's density (run record
  "Floorplan of the register-file derivative (release 1.7)").
* Top: 344.358 um by 183.6 um (63,224.1 um2), the column 55.674 um wide,
  each reorder bank a 2 x 2 block of register files centred on the column,
  so that the tree's trunk runs up the lane between its stacks. The
  detailed route blocks M5 over the register files' pin columns, whose
  signal pins end 0.024 um from their M4 supply bars. The chains are
  ordered by clock gate within each band.
* Constraints: the compact levels', with the macros' 10% derate written
  for the register file at both levels (``constraints/feq_*_rf_*.sdc``); the
  partition's layout constraints give the write ports' capture pins 5 ps of
  hold uncertainty for the repairs (``constraints/feq_part_rf_layout.sdc``).
  The routed reports, the views and the hand-off read the partition's
  constraints without that line.
* Checks: the macros' derate on all 40 register files (``make
  check-macro-derate``), their floorplan, mask ties and straps (``make
  check-rf-floorplan``), the free rows (``make check-free-rows``), each with
  its faults (``make rf-checks-faults``); the hand-off read back in a second
  timer (``make handoff-sta-1700``).

Figures
-------

============================================ ======================== ==========================================
target                                       limit                    release 1.7
============================================ ======================== ==========================================
clk period                                   833.3 ps                 833.3 ps
throughput                                   128 cycles a symbol      128
channel update                               at most 4,865 cycles     2,561
memory macros                                40                       40 register files (8 a partition, 8 at
                                                                      the top)
RTL changed against release 1.6              the wrapper alone        ``feq_sram_sp`` (26 files the same)
partition outline                            at most 11,850 um2       11,847.6 um2 (144.342 x 82.08 um)
die outline                                  at most 63,300 um2       63,224.1 um2 (344.358 x 183.6 um)
halos, keep-outs and short rows, partition   measured                 1,047.4 um2 (release 1.5: 948.4 um2)
free-row density, partition                  release 1.5's 55.5%      55.5% with spares, 54.8% without
utilization, partition                       reported                 59.1% with spares, 58.5% without
cells, partition / top's own                 about 127,000 in all     31,786 / 18,742 placed; 126,688 at
                                                                      synthesis (28,049 x 4 + 14,492)
partition setup / hold (sign-off)            0 or more                +33.6 / +10.7 ps
top setup / hold (sign-off)                  0 or more                +59.4 / +14.1 ps
setup floor, partition                       at least 30 ps at SS     flow +31.6, sign-off +33.6, flat +31.6 ps
setup floor, top                             at least 30 ps at SS     flow +55.0, sign-off +59.4, flat +55.0 ps
flat setup at SS / hold at FF                0 or more                +31.6 / +12.4 ps, both modes
hold buffers, partition / top                at most 1,300 / none     1,080 / 1,326
insertion delay, skew at SS                  600 ps, 100 ps           391.6 ps, 32.5 ps
skew at FF / TT                              at most 100 ps           18.9 / 21.5 ps
clock-pin slew at typical                    60 ps                    38.3 ps (own clock check)
SLVT share                                   at most 28%              11.9% (partition 11.3%, top 15.9%)
top channels                                 at most 12 um            10.8 um
bumps                                        reported                 28 (7 x 4, 14 of each net)
power in the peak window, die / partition    172.5 / 34.5 mW          147.8 / 28.3 mW
power in the training window                 reported                 159.7 / 31.3 mW
power over the whole workload                reported                 133.4 / 25.0 mW (11.7 us)
static IR at peak, partition / top           0.6% / 1.8%              0.32% / 0.79% (sign-off)
static IR, 1.25 x peak                       at most 3%               1.32% VDD, 1.47% VSS
static IR, 1.25 x the training window        at most 3%               1.35% VDD, 1.50% VSS
macros' 10% derate                           all 40                   40 flat, 8 of each level, both modes
common-phase path                            at most 24 cycles        24
line / branch coverage                       90%                      99.9% / 99.7% (partition 99.9% / 99.6%)
mutants, top draw                            85%, 70%                 28 of 30, 15 of 20 (93.3%, 75.0%)
mutants, partition draw                      85%, 70%                 96.7%, 100%
scan shift                                   every chain              21 chains, 2,708 cycles (top), 4 chains
                                                                      (partition)
spares, partition / top                      0.5% to 3%, 15 um        1.28%, 12.87 um / 2.28%, 13.22 um
router markers, DRC                          none                     0; 0 in the default draw
============================================ ======================== ==========================================

Power and IR rest on the register files' typical-only views and are
estimates. The flow, flat, clock and IR figures are the own checks of the
release 1.7 chain (``own-checks-rf``, ``check-scan-rf``, ``check-xprop-rf``,
``check-cpe-path-rf``); the whole workload's power is ``make
power-average-rf``.

Pictures
--------

The routed top is ``doc/images/feq_top_rf_routed.png``, the routed
partition ``doc/images/feq_part_rf_routed.png``, its floorplan with the
register files ``doc/images/feq_part_rf_floorplan.png`` and its congestion
map at global route ``doc/images/feq_part_rf_congestion.png`` (``make
doc-images-1700``).

Open items
----------

* Laid out again from the repaired sources of c774d65 (run record
  "Malformed input: the delay line's start queue and the head copies"),
  ``feq_part_rf`` and ``feq_top_rf`` gave SIGNOFF PASS (30 and 31 passed).
  The README gives that rebuild's figures; those above are of the first
  sign-off. The top's scan shift simulation on the rebuild passed (21
  chains, 2,710 cycles, and the partition's 4). Its mutant draw caught 28
  of 30 and 14 of 20, exactly the 70% limit, and its one new survivor (94,
  ``lower_load``'s upper bound in ``feq_avg``) only changes words that a
  given-up training symbol writes and the next X symbol writes again before
  any update reads them (run record "Survivors of the register-file top's
  mutant draw").
* The partition's layout constraints give the register files' write clocks
  5 ps of hold uncertainty instead of 10 ps, so the repairs stop 10 ps above
  sign-off's requirement there (1,301 hold buffers to 1,080, run record
  "Closure of the register-file levels (release 1.7)"). Sign-off times
  those checks with the full uncertainty and reads +10.7 ps, against release
  1.5's +11.9 ps (+8.7 ps with 1,222 hold buffers on the rebuild from the
  repaired sources). The routed reports, the views and the hand-off
  constraints leave the line out.
* Read back in OpenROAD's ``sta`` (``make handoff-sta-1700``), every output
  budget given against a reference pin reads 19 ps (partition) to 33 ps
  (top) easier in setup than in sign-off's timer, as on release 1.6's
  hand-off; the check stays failed. Both timers give each level's worst
  setup and hold within 0.3 ps (run record "Release 1.7").
* A read on the edge after a write to the same address rests on the
  register file's simulation model; the kit's views have no arc from the
  write clock to the read clock.
* The top's draw left seven mutants alive under the locked top bench: one
  in the wrapper, which the wrapper bench kills (``make unit-rf-survivor``),
  and six in RTL that this release does not change. Unit benches kill three
  of those (``make rf-survivors``: the reorder bench with long symbols, new,
  the inversion unit's and the partition's); the other three are argued
  equivalent from monitor counts, with no formal proof (run record
  "Survivors of the register-file top's mutant draw").
* The top's hold buffers (1,326) have no cap; 533 pad the reorder register
  files' inputs.
* DRC runs on sampled windows (36 of the partition's 135, 133 of the top's
  665); the rest of the die was not checked.
* The flat check's term for inputs that switch together, found in release
  1.6, is still the layout tool's; the partition's margins from the probe
  stay (nine endpoints).
* Running CI beside make signoff's six chains ran the machine out of memory
  and killed four whole runs, which were run again alone (run record
  "Release 1.7").
