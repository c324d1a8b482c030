# Westbury-FEQ

Westbury-FEQ is the dual-polarization OFDM channel estimator and
frequency-domain equalizer of one optical sub-band of a coherent receiver
DSP. It estimates the 2x2 channel of each of 512 bins from a pair of
training symbols, inverts it, equalizes every bin at line rate, removes each
polarization's common phase and delivers the bins in natural order. It is
built in ASAP7 as four identical hardened partitions (`feq_part`) around a
top (`feq_top`), about 127,000 cells and 40 SRAM macros, in two speed
grades: 1.125 GHz (release 1.1) and 1.2 GHz (releases 1.2, 1.3 and 1.4).

![Routed top level: four partitions beside the central column](doc/images/feq_top_eco1_routed.png)

The picture is the routed top of release 1.1 (`make doc-images-eco1`); the
release 1.0 top is `doc/images/feq_top_routed.png` and the partition's
`doc/images/feq_part_routed.png`. The 1,200 MHz grade's routed levels are
`doc/images/feq_top_1200_routed.png` and `doc/images/feq_part_1200_routed.png`
(`make doc-images-1200`), and release 1.3's are
`doc/images/feq_part_spares_routed.png` and `doc/images/feq_top_eco2_routed.png`,
with the spare map of its top below (`make doc-images-1300`). Release 1.4's
are `doc/images/feq_part_lp_routed.png` and `doc/images/feq_top_lp_routed.png`,
with maps of its clock gates over both levels (`make doc-images-1400`).

![Spare map of the release 1.3 top: spare cells in blue, those that ECO 2 uses in red](doc/images/feq_top_eco2_spare_map.png)

**Status: releases 1.1 (1.125 GHz), 1.2, 1.3 and 1.4 (1.2 GHz) signed off;
release 1.4 with one open item.** From a clean checkout of commit 09bc240,
`make signoff` rebuilt releases 1.0 to 1.3, built the power levels, and
gave SIGNOFF PASS for `feq_part`, `feq_top` (release 1.0),
`feq_part_1200`, `feq_top_1200` (release 1.2), `feq_part_spares`,
`feq_top_spares`, `feq_top_eco2` (release 1.3) and `feq_part_lp` (release
1.4). The disk filled during that run, and `feq_top_eco1` (release 1.1) and
`feq_top_lp` ran again whole in the same checkout at f9da68f, with SIGNOFF
PASS. The release runs (`signoff run ... --release`) on `feq_part_lp` and
`feq_top_lp` gave SIGNOFF PASS, as they had on `feq_part_spares` and
`feq_top_eco2` for release 1.3 (commit 75eed35), on `feq_part_1200` and
`feq_top_1200` for release 1.2 (commit 3b70ca7) and on `feq_part` and
`feq_top_eco1` for release 1.1 (commit 293607f). Release 1.4 draws 147.8 mW
on the die and 28.3 mW a partition in the peak window (goals 172.5 and
34.5 mW). Its open item: the flat check reads +14.5 ps setup on one path of
one partition, under the 20 ps at which power recovery was to stop (Open).

* Release 1.1 adds the CONTROL register (common-phase bypass and hold,
  interface specification, Registers) to the released top as a functional
  ECO on its database (ECO 1, `eco/README.rst`); the partitions are release
  1.0's. Records "ECO 1" and "Release 1.1" in `runs/`, release notes
  `doc/release-1.1.rst`.
* Release 1.2 is the release 1.1 function with `clk` at 833.3 ps, on the
  same outline, partition placement, pins and pin order, built from its own
  constraints and its own copy of the sources (specification, Speed grade
  1,200 MHz). Records "Grade 1,200 MHz closure" and "Release 1.2" in
  `runs/`, release notes `doc/release-1.2.rst`.
* Release 1.3 is the 1,200 MHz grade with spare cells at both levels and
  ECO 2 made on the top in metal alone: CPE_HOLD keeps only a phasor with
  meaning, and ID reads 0x46455102 (interface specification, Phasor
  meaning; specification, Spare cells and ECO 2). The partition is the
  grade's with 45 spare groups, the top the spares top with the fix on 66
  of its 624 spare cells and 94 nets routed again, M7 to M9 and V6 to V9
  unchanged. Records "Spare cells: the base of release 1.3", "ECO 2: model
  and bench", "ECO 2: the metal-only fix on the spares base" and "Release
  1.3" in `runs/`, release notes `doc/release-1.3.rst`.
* Release 1.4 is the 1,200 MHz grade with ECO 1 and ECO 2 in its RTL and
  spare cells at both levels, built for lower power (`feq_part_lp`,
  `feq_top_lp`; specification, Power recovery). `feq_inv` skips a column
  read of the address that it read last, every register bank of eight
  flops or more that loads under an enable has a clock gate with its own
  enable (39 in a partition, 4 at the top), setup slack is given back to
  slower threshold voltages and smaller cells after routing, and both
  levels time `scan_en` in shift. The power patches are in `lp/`. Records
  "Power breakdown of release 1.3", "Clock gating of the power copy",
  "Power recovery after routing", "Scan enable timed in shift", "Power
  windows of release 1.4", "Twin benches" and "Release 1.4" in `runs/`,
  release notes `doc/release-1.4.rst`.

## Targets

Release 1.1 figures come from the run of commit 293607f in a clean checkout
("Release 1.1" in `runs/`), the top's being those of the ECO top
`feq_top_eco1`, and the partition's unchanged from release 1.0. Release 1.2
figures come from the run of commit 3b70ca7 in a clean checkout ("Release
1.2"), the sign-off slack and IR from its release runs. Release 1.3
figures come from the run of commit 75eed35 in a clean checkout ("Release
1.3"), the top's being those of the ECO top `feq_top_eco2` unless the base
`feq_top_spares` is named, and the sign-off slack and IR from its release
runs. Release 1.4 figures come from the run of commit 09bc240 in a clean
checkout ("Release 1.4"), the top's sign-off slack from its run again at
f9da68f after the first one lost its faults to a full disk. Limits are the
same for both grades apart from the clock. Sign-off figures are the
`signoff` command's; own checks are the project's scripts (`make
own-checks`, `check-scan`, `check-xprop`, `check-cpe-path` and their
`-eco1`, `-1200`, `-spares`, `-eco2` and `-lp` forms, run by `make signoff`).

| target | limit | release 1.1 (1.125 GHz) | release 1.2 (1.2 GHz) | release 1.3 (1.2 GHz, spares, ECO 2) | release 1.4 (1.2 GHz, power) | source |
|---|---|---|---|---|---|---|
| clk period | 888.9 ps / 833.3 ps | 888.9 ps | 833.3 ps | 833.3 ps | 833.3 ps | constraints |
| throughput | 128 cycles a symbol | 128 | 128 | 128 | 128 | sign-off, bench workload |
| channel update | at most 4,865 cycles | 2,561 | 2,561 | 2,561 | 2,561 | sign-off, bench workload |
| partition cells at first synthesis | about 28,000 | 28,294 (INV_MULTS = 2) | 28,563 | 28,563 (the grade's) | 27,966 (gated) | "Trial synthesis: choice of INV_MULTS", fab06b7; sign-off |
| top's own cells at synthesis | about 15,000 | 14,114 (13,977 in 1.0) | 14,483 | 14,483 base, 14,559 ECO 2 reference | 14,641 | sign-off |
| cells of all levels | about 127,000 | 127,247 (127,110 in 1.0) | 128,692 | 128,768 (sign-off's count; spares not in it) | 126,462 | sign-off |
| partition outline | at most 14,210 um2 | 14,205.6 um2 (173.07 x 82.08 um) | the same | the same | the same | sign-off |
| die outline | at most 74,450 um2 | 74,447.2 um2 (405.49 x 183.6 um) | the same | the same | the same | sign-off |
| pins, pin order, outline against release 1.1 | unchanged | n/a | 0 changes at both levels | 0 changes at both levels | 0 changes at both levels (against release 1.3) | sign-off (frozen) |
| partition setup / hold | 0 or more | +38.3 / +11.2 ps | +37.6 / +10.1 ps | +36.5 / +11.2 ps | +25.0 / +11.3 ps | sign-off |
| top setup / hold | 0 or more | +80.9 / +6.3 ps (1.0: +81.0 / +12.8) | +72.9 / +13.6 ps | +77.4 / +13.2 ps (base +78.4 / +13.1) | +28.7 / +10.4 ps | sign-off |
| flat setup at SS / hold at FF, both modes | 0 or more | +32.9 / +6.7 ps | +30.9 / +11.0 ps | +30.0 / +12.3 ps | +14.5 / +10.2 ps (recovery's 20 ps floor missed, see Open) | own check |
| insertion delay from the corner pin | at most 600 ps | 391.3 ps at SS | 383.8 ps at SS | 400.1 ps at SS (base 399.7) | 441.5 ps at SS | own check |
| skew over both levels | at most 100 ps | 25.4 ps at SS, 11.0 ps at TT | 20.3 ps at SS, 12.0 ps at TT | 32.8 ps at SS, 16.6 ps at TT | 34.4 ps at SS, 23.2 ps at TT | own check |
| clock-pin slew at typical | 60 ps | 38.5 ps | 30.7 ps (partition), 28.8 ps (top) | 26.2 ps (partition), 27.6 ps (top) | within 60 ps at both levels (sign-off's clocks check) | sign-off (clocks); the own clock check prints it as a note |
| SLVT share | at most 28% | 16.5% | 22.3% | 19.5% | 9.9% | own check |
| partition utilization | 53% | 53.0% | 53.3% | 53.7% with spares, 53.2% without | 53.4% with spares | sign-off |
| top channel width | at most 12 um | 10.8 um | 10.8 um | 10.8 um | 10.8 um | own check |
| static IR, partition, at peak | at most 0.6% | 0.281% | 0.224% | 0.295% | 0.301% | sign-off |
| static IR, top, at peak | at most 1.8% | 0.859% | 0.987% | 0.876% | 0.939% | sign-off |
| static IR, both levels, 1.25 x peak | at most 3% | 1.27% VDD, 1.34% VSS | 1.54% VDD, 1.39% VSS | 1.43% VDD, 1.43% VSS | 1.45% VDD, 1.49% VSS | own check |
| power in the peak window | (estimate 220 to 370 mW) | 172.7 mW | 184.6 mW | 185.8 mW | 147.8 mW (partition 28.3 mW) | sign-off |
| partition power in the peak window | at most 34.5 mW (release 1.4) | n/a | n/a | n/a | 28.3 mW | sign-off |
| die power in the peak window | at most 172.5 mW (release 1.4) | n/a | n/a | n/a | 147.8 mW | sign-off |
| power of the training window, whole workload | reported, no limit | n/a | n/a | n/a | 159.7 / 133.4 mW die, 31.2 / 25.0 mW partition | sign-off (power windows) |
| static IR, 1.25 x the training window | at most 3% | n/a | n/a | n/a | see "Release 1.4" | own check |
| flops behind a clock gate | reported | n/a | n/a | n/a | 65.4% partition, 70.8% top (synthesis) | own check (gating report) |
| column SRAM reads an update | reported | n/a | n/a | 1,536 | 256 | column read bench |
| common-phase path | at most 24 cycles | 24 | 24 | 24 | 24 | own check |
| line / branch coverage | 90% | 100% / 100% | 100% / 100% | 100% / 100% | 99.9% / 99.7% | sign-off |
| mutants caught, top draw | 85%, 70% | 28 of 30, 18 of 20 in the 1.2 run (17 of 20 at release 1.1) | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 29 of 30, 15 of 20 | sign-off |
| mutants caught, partition draw | 85%, 70% | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off |
| router markers, both levels | 0 | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 | flow |
| DRC, both levels | no marker | 0 in the default draw (1.0: in two more draws too) | 0 in the default draw | 0 in the default draw | 0 in the default draw | sign-off, "DRC beyond the default draw" |
| scan shift, every chain | passes | 21 chains | 21 chains | 21 chains, spare flops in them | 21 chains, gates open in shift | own check |
| ECO cells added / removed / moved | at most 400 / 100 / 0 | 257 / 72 / 0 | n/a | 0 / 0 / 0, 0 resized (limits 0) | n/a | sign-off (frozen), "ECO 1" |
| ECO nets routed again | at most 1,250 | 832 | n/a | 94 (at most 200) | n/a | sign-off (frozen), "ECO 1" |
| spare area, partition / top | 0.5% to 3% of standard cells | n/a | n/a | 1.33% (45 groups) / 2.41% (48 groups) | 1.34% (45 groups) / 2.40% (47 groups) | own check (inventory) |
| farthest site from a spare group | at most 15 um | n/a | n/a | 12.16 um / 13.54 um | 12.15 um / 13.54 um | own check (inventory) |
| spares near the ECO 2 logic | twice the patch by type | n/a | n/a | 29 groups within 30 um (20 flops and 28 INV needed) | rule lapses (27 groups within 30 um hold twice the count) | own check (inventory) |
| ECO 2 patch on spares | spare types only | n/a | n/a | 10 flops, 56 gates; 66 of 624 spares used | n/a (ECO 2 in the RTL) | flow, "ECO 2 layout" |
| layers changed by ECO 2 | M1 to M6, V1 to V5 at most | n/a | n/a | M1 to M6, V1 to V5 | n/a | sign-off (frozen), layer comparison |

Every power and IR figure rests on the SRAMs' typical-only views and is an
estimate. Each own check is seen to fail on one bad input in every whole
run of `feq_top_eco1` and of `feq_top_1200` (their `[[fault]]` entries;
eight of them also run with `feq_top`). The grade's configuration has one
more, which runs its flat check on the release 1.1 layouts and must report
the setup miss at 833.3 ps (-22.7 ps).

## Open

* DRC runs on sampled windows: each draw checks 36 of the partition's 162
  windows and 156 of the top's 779. The default draw passes at every level;
  the rest of the die is unchecked.
* Power and IR rest on the SRAMs' typical-only views (estimates), and
  activity on a simulation without cell delays.
* Four mutants of the release 1.0 top's draw survive; none changes a port of
  `feq_top`, and `tb/README.rst` gives the argument for each. The ECO
  copy's survivor in the changed logic (`set_pending` set on every cycle) is
  now caught by the settings handshake check of the ECO 1 bench (run record
  "Speed grade 1,200 MHz: bench"); an extra send that ends before the next
  write still changes no port.
* Releases 1.0 to 1.3: the timing views of both modes have no arc on
  `scan_en`; the switch between shift and capture can be timed only flat.
  Release 1.4's shift views carry `scan_en` arcs (integration notes,
  Switching between shift and capture).
* Releases 1.1 and 1.2: HOLD set just after a training pair holds a phasor
  without meaning; the interface specification states the hazard for them.
  Release 1.3 (ECO 2) removes it.
* Release 1.3: the top bench's `hold` run sweeps every cycle within 8
  cycles of each load and every 16th cycle between loads, so that the 12
  runs stay within the bench's time; the unit bench `tb_cpe` covers every
  cycle around each load, and `+sweep_stride=1` gives the top bench every
  cycle (passed outside sign-off). Sign-off's mutant draw placed no mutant
  in the logic that ECO 2 adds; a second draw (`--seed 2`) placed one
  there and caught it, and its four survivors lie in release logic.
* Release 1.3: a long symbol whose 129th beat comes more than 20 cycles
  after its 128th counts as well-formed at its first load (interface
  specification, Phasor meaning). Whether beats past the 128th count for
  the training control, a bank swap or the reorder's parity is not
  specified; the benches keep long symbols away from training.
* Release 1.4: the flat check reads +14.5 ps setup at SS, under the 20 ps
  at which power recovery was to stop (design review, P5), on one path of
  `u_part1` (`u_inv` multiplier carry row to its sum register). The same
  path reads +31.9 ps in `u_part0` with the same cells and parasitics: in
  `u_part1` a side input of one AO32 gate arrives later, from a path that
  starts at the top, and the timer carries that input's larger slew along
  the path. The partition's flow reads +22.8 ps and sign-off +25.0 ps. The
  next build should keep the partition's recovery further from the target
  on paths that the top's arrivals reach, or judge it on flat timing.
* Release 1.4: sign-off's crossings check holds `scan_en` at 0 in every
  mode (its `[[inserted]]` table), and fails an entry that names it, so
  `feq_top_lp` has no crossing entry for the `apb_clk` flops that `scan_en`
  reaches; the shift constraints time them on `scan_en`'s own `apb_clk`
  delay.
* Release 1.4: the released unit benches `tests/unit/feq_inv`, `back` and
  `front` build the released RTL and were not run on the power copy (the
  feq_inv bench's memory model gives noise after a cycle without a read,
  and it has no pins for `col_wr`); the column read bench and the twin
  benches cover the changed units. A filter that ignored writes but cleared
  its state at reset would give the same words in every legal stream
  (`tests/unit/lp/README.rst`).
* Release 1.4: the gated partition needs 2,570 hold buffers against 1,097
  in release 1.3, since the gated subtrees differ by up to 19 ps at FF
  between banks that shift into each other; their power is in the figures.
* Release 1.4: mutant survivors in the new logic (`col_held`'s reset, gate
  enables whose extra or missing loads no port shows) are listed with
  their reasons in the run record "Twin benches".

## RTL freeze

The RTL is frozen at commit d5acefb; later changes need a reason from a
report, a review or a failing test. The outlines that 53% utilization gives
at freeze: partition 173.07 um by 82.08 um, die 405.49 um by 183.6 um.

## Use

The landing test, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks on the top, on the ECO 1 copy of the top and (without mutants) on
the partition, the partition flow through global placement with its equivalence
proof, the floorplan check and the early constraint checks of both levels,
and the same flow, proof and early checks for the 1,200 MHz grade. For
release 1.3 it adds the lock, design, bench and mutant checks on the ECO 2
copy, the spares partition's flow through the scan stitch (which places
its groups) and the early checks of both spares levels, and for release 1.4
the same on the power copy: lock, design, bench and mutants of
`feq_top_lp`, the power partition through the scan stitch and the early
checks of both power levels.
Other targets:

| target | what it builds |
|---|---|
| `make route-part gds-part views-part` | routed partition, GDS, LEF and one Liberty view per corner and mode |
| `make route-top gds-top views-top` | routed top, the merged GDS and the top's views of both modes |
| `make signoff` | release 1.0 from its sources, ECO 1 on it, the 1,200 MHz grade, its spares base, ECO 2 and the power levels, the sign-off command on all ten configurations, and the own checks of the six tops; `SIGNOFF_ARGS=--record` records the figures, `SIGNOFF_CHAINS=4` runs the release, grade, release 1.3 and release 1.4 chains side by side (threads per chain by `SIGNOFF_THREADS` and `SIGNOFF_THREADS_<CHAIN>`) |
| `make eco1` | ECO 1: the patched copy (`eco1-sources`), its synthesis, the changed compare points, the ECO on the released top database, its reports, GDS and views in `build/feq_top_eco1` |
| `make handoff-eco1` | the hand-off of release 1.1, with the ECO top |
| `make grade1200` | the 1,200 MHz grade: its copy of the sources (`grade1200-sources`), synthesis at 833.3 ps and both levels routed, with GDS and views, in `build/feq_part_1200` and `build/feq_top_1200` |
| `make signoff-1200` | the grade built and signed off alone (`feq_part_1200`, `feq_top_1200`) with its top's own checks |
| `make handoff-1200` | the hand-off of release 1.2, in `build/handoff_1200` |
| `make own-checks-1200`, `check-scan-1200`, `check-xprop-1200`, `check-cpe-path-1200` | the own checks on the grade's databases and constraints |
| `make spares` | the grade with spare groups (`SPARES=groups`) at both levels, routed with GDS and views, in `build/feq_part_spares` and `build/feq_top_spares` |
| `make eco2` | ECO 2: the patched copy (`eco2-sources`), its synthesis (`synth-eco2`, `eco2-count`), the patch on the spares top's free spares, its proof before routing, the held-net route, reports, GDS, views, the final proof and the layer comparison in `build/feq_top_eco2` |
| `make signoff-1300` | release 1.3 built and signed off alone (`feq_part_spares`, `feq_top_spares`, `feq_top_eco2`) with both tops' own checks |
| `make handoff-1300` | the hand-off of release 1.3, in `build/handoff_1300`, with the ECO's layer comparison, used spares, change list and the spare inventory |
| `make own-checks-spares`, `own-checks-eco2`, `check-scan-eco2`, `check-inventory-eco2`, ... | the own checks and the spare inventory on the spares base and on the ECO top |
| `make bench-eco2`, `unit-eco2` | the ECO 2 copy's top and partition benches, and the top's unit benches on it |
| `make doc-images-1300` | the routed pictures of release 1.3 and the spare map of its top |
| `make lp` | release 1.4: the power copy of the sources (`lp-sources`), its synthesis and both levels routed with spares, scan_en timed in shift and power recovery, with GDS and views, in `build/feq_part_lp` and `build/feq_top_lp` |
| `make signoff-1400` | release 1.4 built and signed off alone (`feq_part_lp`, `feq_top_lp`) with the top's own checks, the column read bench, the gating proofs and report, and the training window's and whole workload's power |
| `make handoff-1400` | the hand-off of release 1.4, in `build/handoff_1400`, with shift views that carry `scan_en` arcs and the recovery, gating and spare reports |
| `make unit-lp`, `twin`, `lp-proof`, `gating-report-lp`, `power-breakdown-1300`, `power-breakdown-1400`, `power-train-lp`, `power-average-lp`, `check-ir-train-lp` | the column read bench, the twin benches against release 1.3, the equivalence proofs of the gates and bin stores, the gating report, the power breakdowns and the power windows |
| `make doc-images-1400` | the routed pictures of release 1.4 and the clock gate maps of both levels |
| `make bench-eco1`, `bench-1200` | the benches of the ECO 1 copy and of the grade's copy, at their periods |
| `make eco1-frozen-list` | the ECO configuration's frozen except list against the ECO's change reports |
| `make repeat-top` | a second top build in its own folder, compared with the first |
| `make handoff` | GDS, LEF clipped to the outline, Liberty of both modes, netlist, SPEF and self-contained SDC of both levels, timing reports and IR maps (`HANDOFF_TOP_BUILD` takes the top from another build) |
| `make own-checks`, `check-scan`, `check-xprop`, `check-cpe-path` | the project's own checks |
| `make bench` | the top-level testbench and the partition bench, every run |

Required tools: the `signoff` command (the project's sign-off, configured in
`signoff/`), OpenROAD, KLayout, Verilator, Yosys, ImageMagick, GNU make and
Python 3, and the team's synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, which also says which tool runs each step.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model, top-level and partition testbenches, bench notes |
| `tests/` | unit benches and the benches of the own checks |
| `sim/` | simulation models of the SRAM macros and the clock gate |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by level, one per stage |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `eco/` | the patches of ECO 1 and ECO 2 to the RTL, the model and the benches, and ECO 2's hand-made layout patch |
| `lp/` | release 1.4's power patches to the RTL: column read, bin stores, clock gating |
| `grade/` | the 1,200 MHz grade's patch to the bench, applied after ECO 1's |
| `scripts/`, `mk/` | own checks and make rules |
| `runs/` | table of runs, run records and recorded sign-off figures |
| `tools/` | the team tools' make include, synthesis script, hooks and notes |
