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

Every level was laid out again from the sources of c774d65, which repair
two cases of malformed input in the partition (run record "Malformed input:
the delay line's start queue and the head copies"). The post-route stage
since repairs design rules under the shift constraints and can move an
input's buffer to its pin (8cdee2e), keeps the wires of cells that change
threshold voltage alone and repairs the compact partition's inputs under a
guard (a917398), and repairs the compact top's design rules in shift on the
violating nets alone (c6d5e66). These changed `feq_top_lp`, the compact
levels and ECO 3, and left every other level byte-identical (run records
"Scan enable slew and the compact partition's input view" and "Setup floor
of the compact partition's inputs"). Release 1.7 figures come from that
rebuild: the whole runs of the partition at 1a81f52 and of the top with
59adc14's configuration, and the own checks at c774d65. Release 1.6
figures come from it too: the whole runs of the compact partition at
a917398 and of the ECO top at 4803181, and the own checks at 4803181; rows
that name 4434ab0 or c7681ea are those of release 1.6's first sign-off,
not measured again. The last column gives the commit of each run, release
1.6 first.

| target | limit | release 1.6 | release 1.7 | run |
|---|---|---|---|---|
| clk period | 833.3 ps | 833.3 ps | 833.3 ps | constraints |
| throughput, channel update | 128 cycles a symbol, at most 4,865 cycles | 128, 2,561 | 128, 2,561 | 4803181, 1a81f52 |
| memory macros | 40 | 32 SRAMs, 8 register files | 40 register files | c774d65 |
| partition outline | at most 12,250 / 11,850 um2 | 12,246.5 um2 | 11,847.6 um2 (144.342 x 82.08 um) | c7681ea, c774d65 |
| die outline | at most 65,750 / 63,300 um2 | 65,702.7 um2 | 63,224.1 um2 (344.358 x 183.6 um) | 4434ab0, c774d65 |
| free rows of the partition | release 1.5's 55.5% | 55.5% | 55.7% with spares, 55.0% without | c7681ea, c774d65 |
| partition utilization | reported | 60.7% / 60.2% | 59.2% / 58.7% | 4803181, c774d65 |
| partition setup / hold | 0 or more, floor 30 ps | +30.4 / +13.0 ps | +34.3 / +8.7 ps | a917398, 1a81f52 |
| top setup / hold | 0 or more, floor 30 ps | +72.5 / +14.2 ps | +62.9 / +14.4 ps | 4803181, 59adc14 |
| flat setup at SS / hold at FF | 0 or more | +31.1 / +12.9 ps | +31.1 / +9.6 ps | 4803181, c774d65 |
| insertion delay, skew at SS | 600 ps, 100 ps | 422.1 ps, 55.0 ps | 389.4 ps, 46.3 ps | 4803181, c774d65 |
| hold buffers, partition / top | at most 1,300 a partition | 1,091 / 1,449 | 1,222 / 1,357 | 4803181, c774d65 |
| SLVT share | at most 28% | 12.3% | 11.3% | 4803181, c774d65 |
| die power, peak window | at most 172.5 mW | 147.0 mW | 148.3 mW | 4803181, 59adc14 |
| power, training window / whole workload | reported | 158.9 mW / not run | 160.1 / 133.9 mW | 4803181, 1a81f52 |
| static IR, 1.25 x peak | at most 3% | 1.30% VDD, 1.37% VSS | 1.32% VDD, 1.47% VSS | 4803181, 1a81f52 |
| static IR, 1.25 x training window | at most 3% | 1.38% VDD, 1.40% VSS | 1.35% VDD, 1.50% VSS | 4803181, 1a81f52 |
| line / branch coverage | 90% | 99.9% / 99.7% | 99.9% / 99.7% | 4803181, 59adc14 |
| mutants caught, top draw | 85%, 70% | 29 of 30, 14 of 20 | 28 of 30, 14 of 20 | 4803181, 59adc14 |
| scan shift | every chain | 21 chains, 2,710 cycles | 21 chains, 2,710 cycles | 4803181, 358f0f1 |
| DRC markers | none | 0 in the default draw | 0 in the default draw | 4803181, 59adc14 |

Power and IR rest on the macros' typical-only views and are estimates.
Each release note gives the full table, and earlier releases' figures are
in their own notes.

## Releases

* 1.0, the first sign-off at 1.125 GHz (`feq_part`, `feq_top`), [notes](doc/release-1.0.rst)
* 1.1, ECO 1 adds the CONTROL register on the released top (`feq_top_eco1`), [notes](doc/release-1.1.rst)
* 1.2, the 1.1 function with `clk` at 833.3 ps (`feq_part_1200`, `feq_top_1200`), [notes](doc/release-1.2.rst)
* 1.3, spare cells and ECO 2 in metal alone (`feq_part_spares`, `feq_top_eco2`), [notes](doc/release-1.3.rst)
* 1.4, ECO 1 and ECO 2 in the RTL, built for lower power (`feq_part_lp`, `feq_top_lp`), [notes](doc/release-1.4.rst)
* 1.5, release 1.4 on a compact outline (`feq_part_compact`, `feq_top_compact`), [notes](doc/release-1.5.rst)
* 1.6, ECO 3 drops a symbol's beats past the 128th, in metal (`feq_top_eco3`), [notes](doc/release-1.6.rst)
* 1.7, release 1.6 on two-port register files, laid out again (`feq_part_rf`, `feq_top_rf`), [notes](doc/release-1.7.rst)

## Use

The landing test, which CI runs, is:

    make ci

CI runs it on every landing. It checks the newest release, 1.7: the
function of both register-file levels with coverage and mutants, the
partition's flow through global placement with its equivalence proof and
floorplan check, the delay line's and front end's benches of malformed
input, and early constraint checks of both levels. `make signoff` checks
every release: it rebuilds every level from its sources to GDS, the ECOs
included, and runs the sign-off command on every configuration and the own
checks on every top (`SIGNOFF_ARGS=--record` records the figures,
`SIGNOFF_CHAINS=5` runs the chains side by side). A configuration is signed
off only when its run prints SIGNOFF PASS.

On the rebuild from the repaired sources, `feq_part`, `feq_top`,
`feq_top_eco1`, `feq_part_1200`, `feq_top_1200`, `feq_part_spares`,
`feq_top_spares`, `feq_top_eco2`, `feq_part_lp`, `feq_top_lp`,
`feq_part_compact`, `feq_top_eco3`, `feq_part_rf` and `feq_top_rf` gave
SIGNOFF PASS. The whole run of `feq_top_compact` on its last layout failed
the faults check alone, on an IR table of the layout before (see Open), so
release 1.5's top is not signed off there.

Each level builds on its own (`make route-part gds-part views-part`,
`make route-top gds-top views-top`, `make eco1`, `grade1200`, `spares`,
`eco2`, `lp`, `compact`, `eco3`, `rf`), and `make bench` runs the
testbenches.
The hand-off (GDS, LEF, Liberty, netlist, SPEF, SDC, timing reports and IR
maps) is built by `make handoff` for release 1.0 and by `make
handoff-eco1`, `handoff-1200`, `handoff-1300`, `handoff-1400`,
`handoff-1500`, `handoff-1600` and `handoff-1700` for the later ones.

Required tools are the `signoff` command (the project's sign-off, configured
in `signoff/`), OpenROAD, KLayout, Verilator, Yosys, ImageMagick, GNU make
and Python 3, and the team's synthesis, layout, simulation and equivalence
tools. `tools/README.rst` names these with their versions and says which
tool runs each step.

## Open

* The partition's write ports are repaired with 5 ps of hold uncertainty
  in place of 10 ps (a line for the layout alone, which the reports, views
  and hand-off leave out), and sign-off reads +8.7 ps there.
* Releases 1.0 to 1.3 hold `scan_en` at 1 in their shift constraints, so
  neither the layout nor sign-off times its own paths in shift. Timed free
  (`make scan-en-free`), the tops of release 1.3 miss hold into
  `spare_0_6_flop` by 64.8 ps at SS and 42.8 ps at FF, unrepaired, and
  those of releases 1.0 to 1.2 hold by 33.9 ps or more (run record "Scan
  enable free in shift, releases 1.0 to 1.3").
* Read back in OpenROAD's `sta`, the hand-off's output budgets against a
  reference pin read 19 to 33 ps easier than in sign-off's timer (23 to
  29 ps on the rebuild); that check stays failed (releases 1.6 and 1.7).
* A read on the edge after a write to the same address rests on the
  register file's simulation model.
* Four mutations of the register-file top's draws survive as equivalent
  ones, unproved: 32, 92, 94 and the bin compare that the earlier draw
  numbered 104 and the rebuild's draw 105 (run record "Survivors of the
  register-file top's mutant draw").
* DRC runs on sampled windows, and the rest of the die is unchecked.
* Releases 1.5 and 1.6 have no whole-workload power window and stitch the
  top's chains by place.
* The whole run of `feq_top_compact` on its last layout (c6d5e66) passed
  30 checks and failed the faults check: the clean run of the
  `power_in_milliwatts` entry read the IR power table of the layout before,
  since `make check-ir-compact` ran after the whole run. Once that check
  had written the table again, a faults-only run passed 15 of 15, but the
  whole run was not repeated, so release 1.5's top is signed off only at
  its earlier layout. Its own checks, scan shift, x-propagation and
  common-phase path passed on this layout, with the setup floor met (the
  partition's sign-off +30.4 ps, the top's +72.5 ps at SS).
* The compact partition's post-route stage times its inputs with 8 ps of
  guard and did not reach the 30 ps floor so (+28.7 ps); sign-off reads
  +30.4 ps there, 0.4 ps above the floor.
* The register-file top's draw on the rebuild caught 28 of 30 and 14 of
  20 mutants, exactly the 70% limit. Its one new survivor, 94
  (`lower_load`'s upper bound in `feq_avg`), changes only words that a
  given-up training symbol writes and the next one writes again before any
  update reads them.
* The ECO 3 top's draw on its last layout caught 29 of 30 and 14 of 20
  mutants, exactly the 70% limit, with survivors 90, 91, 92, 94, 100 and
  105 of the control draw; 94 and 105 are those of the register-file top's
  draw.
* Only release 1.7's hand-off was built again from the repaired sources.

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
