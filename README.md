# Westbury-FEQ

Westbury-FEQ is the dual-polarization OFDM channel estimator and
frequency-domain equalizer of one optical sub-band of a coherent receiver
DSP. It estimates the 2x2 channel of each of 512 bins from a pair of
training symbols, inverts it, equalizes every bin at line rate, removes each
polarization's common phase and delivers the bins in natural order. It is
built in ASAP7 as four identical hardened partitions (`feq_part`) around a
top (`feq_top`), about 127,000 cells and 40 SRAM macros, in two speed
grades: 1.125 GHz (release 1.1) and 1.2 GHz (releases 1.2 to 1.6).

![Routed top level of release 1.6: four partitions beside the central column](doc/images/feq_top_eco3_routed.png)

The picture is the routed ECO 3 top of release 1.6 (`make doc-images-1600`
in the clean checkout of 4434ab0); earlier releases' pictures are named in
their release notes.

**Status: releases 1.1 to 1.6 signed off; release 1.4 with one open
item.** In the clean checkout of release 1.5, brought to this release's
commits, `make signoff`'s five chains gave SIGNOFF PASS again on the twelve
earlier configurations (commit 4d2efbe, no layout built again), and ECO 3's
chain at 4434ab0 gave SIGNOFF PASS for `feq_top_eco3` (31 passed), its
release run (`--release`) SIGNOFF PASS (32 passed), and every own check of
the six chains passed. Release 1.6 is release 1.5 with ECO 3 made in metal on 27 of
the compact top's 598 spare cells: the top accepts at most 128 beats a
symbol and drops the rest, STATUS bit 4 (LONG) reports a dropped beat, and
ID reads 0x46455103. No cell was added, removed, moved or resized, 60 nets
were routed again, and only M1 to M6 and V1 to V5 changed. The die stays at
65,702.7 um2 with the compact partition of 12,246.5 um2 at a utilization of
61.1% with spares and 60.6% without (target 62%), draws 147.0 mW in the
peak window and keeps its 30 ps of setup at each level (top +73.0 ps at
sign-off).

## Releases

* Release 1.0 is the first sign-off, at 1.125 GHz (`feq_part`, `feq_top`,
  pictures `doc/images/feq_top_routed.png` and `feq_part_routed.png`).
  Record "Release 1.0" in `runs/`, release notes `doc/release-1.0.rst`.
* Release 1.1 adds the CONTROL register (common-phase bypass and hold) to
  the release 1.0 top as an ECO on its database (ECO 1, `eco/README.rst`).
  Records "ECO 1" and "Release 1.1" in `runs/`, notes `doc/release-1.1.rst`.
* Release 1.2 is the release 1.1 function with `clk` at 833.3 ps on the same
  outline, placement and pins (`feq_part_1200`, `feq_top_1200`). Records
  "Grade 1,200 MHz closure" and "Release 1.2", notes `doc/release-1.2.rst`.
* Release 1.3 is the 1,200 MHz grade with spare cells at both levels and
  ECO 2 made on the top in metal alone (`feq_part_spares`, `feq_top_eco2`).
  Release notes `doc/release-1.3.rst`, with the records that they name.
* Release 1.4 is the 1,200 MHz grade with ECO 1 and ECO 2 in its RTL and
  spares, built for lower power (`feq_part_lp`, `feq_top_lp`, patches in
  `lp/`). Release notes `doc/release-1.4.rst`, with the records they name.
* Release 1.5 is release 1.4 on a compact outline (`feq_part_compact`,
  `feq_top_compact`), a 149.202 x 82.08 um partition instead of 173.07 x
  82.08 um and a 357.858 x 183.6 um die instead of 405.49 x 183.6 um, at
  61.1% utilization with spares (target 62%). Settings in `flow/compact/`,
  built by `make compact`, release notes `doc/release-1.5.rst`.
* Release 1.6 is release 1.5 with ECO 3 made in metal on the compact top's
  spare cells (`feq_top_eco3`): the top accepts at most 128 beats a symbol
  and drops the rest, STATUS bit 4 (LONG) reports a dropped beat, and ID
  reads 0x46455103. Built by `make eco3`, patches in `eco/`, release notes
  `doc/release-1.6.rst`.

## Targets

Release 1.5 figures come from the clean checkout of c7681ea ("Release 1.5"
in `runs/`), the top's sign-off figures from its whole run again at 4d3c05f
on the same layouts. Release 1.6 figures come from the clean checkout that
built release 1.5's levels, brought to 4434ab0 for ECO 3 ("Release 1.6"
in `runs/`); its partition is release 1.5's. Both have release 1.4's limits
except where a limit names them. Sign-off figures are the `signoff`
command's, and own checks are the project's scripts (`make own-checks` and
its forms for each release, run by `make signoff`). Releases 1.1 to 1.4 have
their figures in their release notes (Figures, Targets).

| target | limit | release 1.5 (compact) | release 1.6 (ECO 3) | source |
|---|---|---|---|---|
| clk period | 833.3 ps | 833.3 ps | 833.3 ps | constraints |
| throughput | 128 cycles a symbol | 128 | 128 | sign-off, bench workload |
| channel update | at most 4,865 cycles | 2,561 | 2,561 | sign-off, bench workload |
| beats accepted a symbol (release 1.6) | at most 128, the rest dropped | not specified past 128 | 128; 290 long symbols of 129 to 300 beats judged at the output | ECO 3 bench (`hold`) |
| STATUS.LONG, ID | bit 4; 0x46455103 (release 1.6) | reserved; 0x46455102 | set by a dropped beat, cleared by `rst_n`; 0x46455103 | ECO 3 bench, own check (status word) |
| top's own cells at synthesis | about 15,000 | 14,641 | 14,583 (the ECO 3 synthesis, the change's reference) | sign-off |
| cells of all levels | about 127,000 | 126,462 | 126,405 (with the ECO 3 synthesis; no cell added to the layout) | sign-off |
| partition outline | at most 12,250 um2 | 12,246.5 um2 (149.202 x 82.08 um) | release 1.5's partition | sign-off |
| die outline | at most 65,750 um2 | 65,702.7 um2 (357.858 x 183.6 um) | 65,702.7 um2 | sign-off |
| partition utilization | 62% (compact levels) | 61.1% with spares, 60.6% without | as release 1.5 | own check |
| change against the compact top | metal only (release 1.6) | n/a | cells added, removed, moved, resized 0; 60 nets routed again; M1 to M6 and V1 to V5 changed | sign-off (frozen, goals), own check (layers) |
| spares used by the change | free spares near the change | n/a | 27 of 598 (4 flops, 23 gates) | flow (spare map) |
| partition setup / hold | 0 or more | +35.1 / +11.9 ps | release 1.5's partition | sign-off |
| top setup / hold | 0 or more | +73.0 / +13.2 ps | +73.0 / +13.2 ps | sign-off |
| setup floor of each level | at least 30 ps at SS | partition: flow +30.1, sign-off +35.1, flat +30.1 ps; top: +66.6, +73.0, +66.6 ps | partition as release 1.5; top: flow +66.6, sign-off +73.0, flat +66.6 ps | own check |
| paths through the change, SS | at least the floor | n/a | +92.7 ps at global route, +70.0 ps routed | flow (patch timing) |
| flat setup at SS / hold at FF, both modes | 0 or more | +30.1 / +13.2 ps | +30.1 / +13.2 ps | own check |
| hold buffers, partition / top | at most 1,300 a partition | 1,113 / 1,445 | 1,113 / 1,445 | own check (hold split) |
| insertion delay from the corner pin | at most 600 ps | 414.7 ps at SS | 414.7 ps at SS | own check |
| skew over both levels | at most 100 ps | 53.2 ps at SS, 46.6 ps at TT | 53.2 ps at SS, 46.6 ps at TT | own check |
| clock-pin slew at typical | 60 ps | 38.0 ps (own clock check) | 38.0 ps (own clock check) | sign-off (clocks); the own clock check prints it as a note |
| SLVT share | at most 28% | 11.5% (11.0 / 14.7) | 11.5% (11.0 / 14.7) | own check |
| top channel width | at most 12 um | 10.8 um | 10.8 um | own check |
| static IR, top, at peak | at most 1.8% | 0.859% | 0.859% | sign-off |
| static IR, both levels, 1.25 x peak | at most 3% | 1.33% VDD, 1.31% VSS | 1.33% VDD, 1.31% VSS | own check |
| die power in the peak window | at most 172.5 mW | 147.0 mW (partition 28.1 mW) | 147.0 mW (partition 28.1 mW) | sign-off |
| power of the training window | reported, no limit | 158.6 mW die, 31.0 mW partition | 158.65 mW die, 31.0 mW partition (release 1.5's partition run) | sign-off (power windows) |
| static IR, 1.25 x the training window | at most 3% | 1.39% VDD, 1.38% VSS | 1.39% VDD, 1.38% VSS | own check |
| status word crossing | every bit from its own hold register | n/a (20 bits, sign-off's crossing check) | 21 of 21 bits | own check (status word), sign-off (crossings) |
| common-phase path | at most 24 cycles | 24 | 24 | own check |
| line / branch coverage | 90% | 99.9% / 99.7% | 99.9% / 99.7% | sign-off |
| mutants caught, top draw | 85%, 70% | 29 of 30, 15 of 20 | 29 of 30, 15 of 20 (none on the ECO 3 logic) | sign-off |
| router markers, DRC | 0, no marker | 0 / 0, 0 in the default draw | 0 on the change, 0 in the default draw | flow, sign-off |
| scan shift, every chain | passes | 21 chains, 2,710 cycles | 21 chains, 2,710 cycles, the 4 used spare flops on their chains | own check |
| spare area, partition / top | 0.5% to 3% of standard cells | 1.34% (44 groups) / 2.37% (46 groups) | 1.34% / 2.37%, 27 of the top's spares used | own check (inventory) |
| farthest site from a spare group | at most 15 um | 12.11 um / 13.62 um | 12.11 um / 13.62 um | own check (inventory) |

Every power and IR figure rests on the SRAMs' typical-only views and on
activity from a simulation without cell delays, and is an estimate. Each own
check is seen to fail on one bad input in every whole run of `feq_top_eco1`,
`feq_top_1200`, `feq_top_lp`, `feq_top_compact` and `feq_top_eco3` (their
`[[fault]]` entries); the compact top's include the hold-buffer count, the
setup floor and the routed gating report, and the ECO 3 top's the status
word's crossing, the frozen list, the final proof and IR at the training
window.

## Open

* In release 1.6 no mutant of the draw fell on the new logic (`beat_full`,
  `drop_seen`, LONG); four hand-made faults of the ECO 3 RTL stand in for
  it, and no bad input has yet made a long X or Y symbol change a training
  decision or a bank swap, so those checks were not seen to fail (run
  record "ECO 3: model and bench").
* In release 1.6 the long-symbol cases run inside the bench run `hold`,
  since the design file holds at most 12 runs.
* In release 1.5 the flat timing of one partition instance reads some
  endpoints up to 15 ps below the others (`u_inv`'s sum register 33 in
  `u_part1`) with the same cells, parasitics and slews. The layout tool's
  timer adds its term for inputs that switch together there, by the
  instance's name alone, and a second timer reads the four alike; the
  margins at the measured spread stay (run record "Flat check: the spread
  between partition instances").
* In release 1.5 the top's scan chains are stitched by place, so 368 of its
  hold buffers pad scan paths between gated subtrees; the top has no cap.
* In release 1.5 the partition's flow and flat figures stand at +30.1 ps,
  at the floor, and its hold buffers at 1,113 against 1,300.
* The hand-off constraints and views are read back only in the layout
  tool's own timer (`make handoff`'s checks); no second timer reads them.
* DRC runs on sampled windows, and the rest of the die is unchecked.
* Four mutants of the release 1.0 top's draw survive, and none changes a
  port of `feq_top` (`tb/README.rst` gives the argument for each).
* In releases 1.0 to 1.3 the timing views have no arc on `scan_en`, so the
  switch between shift and capture can be timed only flat.
* In releases 1.1 and 1.2, HOLD set just after a training pair holds a
  phasor without meaning. Release 1.3 removes the hazard.
* In releases 1.3 to 1.5, a long symbol's beats past the 128th are not
  specified for training, a bank swap or the reorder's parity. Release 1.6
  drops them at the column stage.
* In release 1.4, the flat check reads +14.5 ps setup at SS on one path of
  `u_part1`, under the 20 ps at which power recovery was to stop.
* In release 1.4, `feq_top_lp` has no crossing entry for the `apb_clk`
  flops that `scan_en` reaches, since sign-off refuses one that names it.
* On the power copy of releases 1.4 and 1.5, the released unit benches
  `tests/unit/back` and `front` pass, and the `feq_inv` bench does not
  build, since it lacks the column read's two new inputs. Behind the macros'
  output hold, which its own memory model lacks, it passes (`make
  unit-power`, `unit-power-held`; run record "Unit benches on the power
  copy").
* In release 1.4, the gated partition needs 2,570 hold buffers against
  1,097 in release 1.3.

Each release's notes give its open items in full and name its pictures.

## RTL freeze

The RTL is frozen at commit d5acefb; later changes need a reason from a
report, a review or a failing test. The outlines that 53% utilization gives
at freeze: partition 173.07 um by 82.08 um, die 405.49 um by 183.6 um.

## Use

The landing test, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks on the top and (without mutants) on the partition, the partition
flow through global placement with its equivalence proof, the floorplan
check and the early constraint checks of both levels. For releases 1.2 and
1.3 it runs the early checks of both tops; their partition flows run in
`make signoff`. For release 1.4 it runs the lock, design, bench and mutant
checks of `feq_top_lp`, the power partition through the scan stitch and the
early checks of both power levels, and for release 1.5 the first compact
partition through the scan stitch with its equivalence proof and floorplan
check against the compact settings, and the early checks of both compact
levels. For release 1.6 it runs the lock, design, bench and mutant checks of
`feq_top_eco3` and the early checks of its synthesis. The ECO 1 and ECO 2
copies' benches and mutants, frozen since their releases, run in the whole
sign-off runs of `feq_top_eco1` and `feq_top_eco2` in `make signoff`.
Other targets:

| target | what it builds |
|---|---|
| `make route-part gds-part views-part` | routed partition, GDS, LEF and one Liberty view per corner and mode |
| `make route-top gds-top views-top` | routed top, the merged GDS and the top's views of both modes |
| `make signoff` | release 1.0 from its sources, ECO 1 on it, the 1,200 MHz grade, its spares base, ECO 2, the power levels and the compact levels, ECO 3, the sign-off command on all thirteen configurations, and the own checks of the eight tops; `SIGNOFF_ARGS=--record` records the figures, `SIGNOFF_CHAINS=5` runs the release, grade, release 1.3, 1.4 and 1.5 chains side by side (release 1.6 follows 1.5 in its chain) (threads per chain by `SIGNOFF_THREADS` and `SIGNOFF_THREADS_<CHAIN>`) |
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
| `make unit-power`, `unit-power-held` | the released unit benches of `feq_inv` and the partition's back and front ends on the power copy, and the `feq_inv` bench behind the column macros' output hold |
| `make unit-lp`, `twin`, `lp-proof`, `gating-report-lp`, `power-breakdown-1300`, `power-breakdown-1400`, `power-train-lp`, `power-average-lp`, `check-ir-train-lp` | the column read bench, the twin benches against release 1.3, the equivalence proofs of the gates and bin stores, the gating report, the power breakdowns and the power windows |
| `make doc-images-1400` | the routed pictures of release 1.4 and the clock gate maps of both levels |
| `make compact` | release 1.5: the first compact partition and top, the partition's context and flat margins, and both compact levels routed with GDS and views, in `build/feq_part_compact` and `build/feq_top_compact` |
| `make signoff-1500` | release 1.5 built and signed off alone with its own checks, the grid analysis of the first floorplans and the training window's power |
| `make handoff-1500` | the hand-off of release 1.5, in `build/handoff_1500`, with the compact release's recovery, gating, hold-buffer and spare reports and the partition's layout context |
| `make own-checks-compact`, `check-hold-buffers-compact`, `check-floor-compact`, `check-gating-compact`, `compact-grid-ir`, `compact-congestion`, `compact-trial-part` | the own checks of the compact levels, the grid analysis of the first floorplans, the partition's congestion map at global route and a partition trial with another settings file |
| `make doc-images-1500` | the routed pictures of release 1.5 and the partition's congestion map |
| `make eco3` | release 1.6, ECO 3: the patched copy (`eco3-sources`), its synthesis (`synth-eco3`, `eco3-count`), the patch on the compact top's free spares, its proof, the paths through it at global route, the held-net route, reports, GDS, views, the final proof and the layer comparison in `build/feq_top_eco3` |
| `make signoff-1600` | releases 1.5 and 1.6 signed off alone: the compact levels' chain, then the ECO top's frozen list, proof, power and IR of both windows, whole run and own checks |
| `make handoff-1600` | the hand-off of release 1.6, in `build/handoff_1600`, with the ECO's layer comparison, used spares, change list, route checks, paths through the patch, status word check and the spare inventory |
| `make own-checks-eco3`, `check-status-word-eco3`, `eco3-frozen-list`, `eco3-proof`, `check-ir-train-eco3`, `bench-eco3`, `unit-eco3` | the own checks of the ECO 3 top, its status word crossing, frozen list and proof, IR at the training window, and its top and unit benches |
| `make doc-images-1600` | the routed ECO 3 top and its spare map |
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
| `flow/` | layout scripts by level, one per stage, and release 1.5's settings in `flow/compact/` |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `eco/` | the patches of ECO 1 and ECO 2 to the RTL, the model and the benches, and ECO 2's hand-made layout patch |
| `lp/` | release 1.4's power patches to the RTL: column read, bin stores, clock gating |
| `grade/` | the 1,200 MHz grade's patch to the bench, applied after ECO 1's |
| `scripts/`, `mk/` | own checks and make rules |
| `runs/` | table of runs, run records and recorded sign-off figures |
| `tools/` | the team tools' make include, synthesis script, hooks and notes |
