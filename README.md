# Westbury-FEQ

Westbury-FEQ is the dual-polarization OFDM channel estimator and
frequency-domain equalizer of one optical sub-band of a coherent receiver
DSP. It estimates the 2x2 channel of each of 512 bins from a pair of
training symbols, inverts it, equalizes every bin at line rate, removes each
polarization's common phase and delivers the bins in natural order. It is
built in ASAP7 as four identical hardened partitions (`feq_part`) around a
top (`feq_top`), about 127,000 cells and 40 memory macros, at 1.125 GHz
(releases 1.0 and 1.1) and 1.2 GHz (releases 1.2 to 1.7). Release 1.7 puts
the kit's two-port register file in place of every single-port SRAM.

![Routed top of release 1.7, four partitions beside the central column](doc/images/feq_top_rf_routed.png)

## Targets and results

Release 1.6 is release 1.5 with ECO 3 made in metal on the compact top's
spare cells, so its partition is release 1.5's. Release 1.5 figures come from
the clean checkout of c7681ea (run record "Release 1.5" in `runs/`), the
top's sign-off figures from its whole run again at 4d3c05f on the same
layouts. Release 1.6 figures come from that checkout brought to 4434ab0
(run record "Release 1.6"). The last column gives the commit of each run,
release 1.5 first.

| target | limit | release 1.5 | release 1.6 | run |
|---|---|---|---|---|
| clk period | 833.3 ps | 833.3 ps | 833.3 ps | constraints |
| throughput, channel update | 128 cycles a symbol, at most 4,865 cycles | 128, 2,561 | 128, 2,561 | 4d3c05f, 4434ab0 |
| beats accepted a symbol | at most 128 (release 1.6) | not specified past 128 | 128, 290 long symbols judged at the output | 4434ab0 |
| STATUS.LONG, ID | bit 4, 0x46455103 (release 1.6) | reserved, 0x46455102 | set by a dropped beat, 0x46455103 | 4434ab0 |
| cells of all levels | about 127,000 | 126,462 | 126,405 (ECO 3 synthesis) | 4d3c05f, 4434ab0 |
| partition outline | at most 12,250 um2 | 12,246.5 um2 (149.202 x 82.08 um) | release 1.5's | c7681ea |
| die outline | at most 65,750 um2 | 65,702.7 um2 (357.858 x 183.6 um) | 65,702.7 um2 | 4d3c05f, 4434ab0 |
| partition utilization | 62% (requirements 53%) | 61.1% with spares, 60.6% without | release 1.5's | c7681ea |
| change against the compact top | metal only | n/a | 0 cells added, removed, moved or resized, 60 nets routed again, 27 of 598 spares used | 4434ab0 |
| partition setup / hold | 0 or more | +35.1 / +11.9 ps | release 1.5's | c7681ea |
| top setup / hold | 0 or more | +73.0 / +13.2 ps | +73.0 / +13.2 ps | 4d3c05f, 4434ab0 |
| flat setup at SS / hold at FF | 0 or more | +30.1 / +13.2 ps | +30.1 / +13.2 ps | c7681ea, 4434ab0 |
| insertion delay, skew at SS | 600 ps, 100 ps | 414.7 ps, 53.2 ps | 414.7 ps, 53.2 ps | c7681ea, 4434ab0 |
| hold buffers, partition / top | at most 1,300 a partition | 1,113 / 1,445 | 1,113 / 1,445 | c7681ea, 4434ab0 |
| SLVT share | at most 28% | 11.5% | 11.5% | c7681ea, 4434ab0 |
| die power in the peak window | at most 172.5 mW | 147.0 mW | 147.0 mW | 4d3c05f, 4434ab0 |
| static IR, 1.25 x peak | at most 3% | 1.33% VDD, 1.31% VSS | 1.33% VDD, 1.31% VSS | c7681ea, 4434ab0 |
| common-phase path | at most 24 cycles | 24 | 24 | c7681ea, 4434ab0 |
| line / branch coverage | 90% | 99.9% / 99.7% | 99.9% / 99.7% | 4d3c05f, 4434ab0 |
| mutants caught, top draw | 85%, 70% | 29 of 30, 15 of 20 | 29 of 30, 15 of 20 | 4d3c05f, 4434ab0 |
| scan shift | every chain | 21 chains, 2,710 cycles | 21 chains, 2,710 cycles | c7681ea, 4434ab0 |
| DRC markers | none | 0 in the default draw | 0 in the default draw | c7681ea and 4d3c05f, 4434ab0 |

Power and IR rest on the SRAMs' typical-only views and are estimates. Each
release note gives the full table, and earlier releases' figures are in
their own notes.

## Releases

* 1.0, the first sign-off at 1.125 GHz (`feq_part`, `feq_top`), [notes](doc/release-1.0.rst)
* 1.1, ECO 1 adds the CONTROL register on the released top (`feq_top_eco1`), [notes](doc/release-1.1.rst)
* 1.2, the 1.1 function with `clk` at 833.3 ps (`feq_part_1200`, `feq_top_1200`), [notes](doc/release-1.2.rst)
* 1.3, spare cells and ECO 2 in metal alone (`feq_part_spares`, `feq_top_eco2`), [notes](doc/release-1.3.rst)
* 1.4, ECO 1 and ECO 2 in the RTL, built for lower power (`feq_part_lp`, `feq_top_lp`), [notes](doc/release-1.4.rst)
* 1.5, release 1.4 on a compact outline (`feq_part_compact`, `feq_top_compact`), [notes](doc/release-1.5.rst)
* 1.6, ECO 3 drops a symbol's beats past the 128th, in metal (`feq_top_eco3`), [notes](doc/release-1.6.rst)

## Use

The landing test, which CI runs, is:

    make ci

CI runs it on every landing. It checks the newest release and keeps the
function, flow and early constraint checks of the earlier ones. `make
signoff` rebuilds every level from its sources to GDS, the ECOs included,
and runs the sign-off command on every configuration and the own checks on
every top (`SIGNOFF_ARGS=--record` records the figures, `SIGNOFF_CHAINS=5`
runs the chains side by side). A configuration is signed off only when its run
prints SIGNOFF PASS. In the runs of release 1.6 all thirteen configurations
gave SIGNOFF PASS.

Each level builds on its own (`make route-part gds-part views-part`,
`make route-top gds-top views-top`, `make eco1`, `grade1200`, `spares`,
`eco2`, `lp`, `compact`, `eco3`), and `make bench` runs the testbenches.
The hand-off (GDS, LEF, Liberty, netlist, SPEF, SDC, timing reports and IR
maps) is built by `make handoff` for release 1.0 and by `make
handoff-eco1`, `handoff-1200`, `handoff-1300`, `handoff-1400`,
`handoff-1500` and `handoff-1600` for the later ones.

Required tools are the `signoff` command (the project's sign-off, configured
in `signoff/`), OpenROAD, KLayout, Verilator, Yosys, ImageMagick, GNU make
and Python 3, and the team's synthesis, layout, simulation and equivalence
tools. `tools/README.rst` names these with their versions and says which
tool runs each step.

## Open

* No mutant of the draw fell on the ECO 3 logic, and four hand-made faults
  stand in for it.
* The partition stands at its 30 ps setup floor (+30.1 ps in the flow and
  flat), and the top's scan chains are stitched by place.
* The hand-off constraints are read back in the layout tool's timer only.
* DRC runs on sampled windows, and the rest of the die is unchecked.
* The whole workload's power window was not run for releases 1.5 and 1.6.
* In release 1.4 the flat check reads +14.5 ps, under recovery's 20 ps floor.
* On the power copy the `feq_inv` unit bench does not build, for want of
  the column read's two new inputs.

Each release note lists its open items in full.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, release notes |
| `rtl/`, `sim/` | RTL, simulation models of the macros and the clock gate |
| `model/`, `tb/`, `tests/` | reference model, testbenches, unit benches and the own checks' benches |
| `constraints/`, `flow/` | SDC by level and mode, layout scripts by level and stage |
| `eco/`, `lp/`, `grade/`, `rf/` | patches of the ECOs, the power copy, the 1,200 MHz bench and the register-file derivative |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `scripts/`, `mk/` | own checks and make rules |
| `runs/` | table of runs and run records |
| `tools/` | the team tools' make include, scripts and notes |
