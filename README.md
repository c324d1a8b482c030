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

Release 1.7 carries release 1.6's function on the kit's two-port register
file, with both levels laid out again for it. Release 1.6 figures come from
the clean checkout brought to 4434ab0 (run record "Release 1.6"), its
partition's from release 1.5's c7681ea. Release 1.7 figures come from the
same checkout at d2df57b, with the layouts of e2c1dcd, and the top's whole
and release runs with 24d9d93's configuration (run record "Release 1.7"). The last column gives the commit
of each run, release 1.6 first.

| target | limit | release 1.6 | release 1.7 | run |
|---|---|---|---|---|
| clk period | 833.3 ps | 833.3 ps | 833.3 ps | constraints |
| throughput, channel update | 128 cycles a symbol, at most 4,865 cycles | 128, 2,561 | 128, 2,561 | 4434ab0, d2df57b |
| memory macros | 40 | 32 SRAMs, 8 register files | 40 register files | e2c1dcd |
| partition outline | at most 12,250 / 11,850 um2 | 12,246.5 um2 | 11,847.6 um2 (144.342 x 82.08 um) | c7681ea, e2c1dcd |
| die outline | at most 65,750 / 63,300 um2 | 65,702.7 um2 | 63,224.1 um2 (344.358 x 183.6 um) | 4434ab0, e2c1dcd |
| free rows of the partition | release 1.5's 55.5% | 55.5% | 55.5% with spares, 54.8% without | c7681ea, e2c1dcd |
| partition utilization | reported | 61.1% / 60.6% | 59.1% / 58.5% | c7681ea, e2c1dcd |
| partition setup / hold | 0 or more, floor 30 ps | +35.1 / +11.9 ps | +33.6 / +10.7 ps | c7681ea, d2df57b |
| top setup / hold | 0 or more, floor 30 ps | +73.0 / +13.2 ps | +59.4 / +14.1 ps | 4434ab0, 24d9d93 |
| flat setup at SS / hold at FF | 0 or more | +30.1 / +13.2 ps | +31.6 / +12.4 ps | 4434ab0, e2c1dcd |
| insertion delay, skew at SS | 600 ps, 100 ps | 414.7 ps, 53.2 ps | 391.6 ps, 32.5 ps | 4434ab0, e2c1dcd |
| hold buffers, partition / top | at most 1,300 a partition | 1,113 / 1,445 | 1,080 / 1,326 | 4434ab0, e2c1dcd |
| SLVT share | at most 28% | 11.5% | 11.9% | 4434ab0, e2c1dcd |
| die power, peak window | at most 172.5 mW | 147.0 mW | 147.8 mW | 4434ab0, d2df57b |
| power, training window / whole workload | reported | 158.65 mW / not run | 159.7 / 133.4 mW | 4434ab0, d2df57b |
| static IR, 1.25 x peak | at most 3% | 1.33% VDD, 1.31% VSS | 1.32% VDD, 1.47% VSS | 4434ab0, d2df57b |
| static IR, 1.25 x training window | at most 3% | 1.39% VDD, 1.38% VSS | 1.35% VDD, 1.50% VSS | 4434ab0, d2df57b |
| line / branch coverage | 90% | 99.9% / 99.7% | 99.9% / 99.7% | 4434ab0, 24d9d93 |
| mutants caught, top draw | 85%, 70% | 29 of 30, 15 of 20 | 28 of 30, 15 of 20 | 4434ab0, 24d9d93 |
| scan shift | every chain | 21 chains, 2,710 cycles | 21 chains, 2,708 cycles | 4434ab0, d2df57b |
| DRC markers | none | 0 in the default draw | 0 in the default draw | 4434ab0, d2df57b |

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
floorplan check, and early constraint checks of both levels. `make signoff`
checks every release: it rebuilds every level from its sources to GDS, the
ECOs included, and runs the sign-off command on every configuration and the
own checks on every top (`SIGNOFF_ARGS=--record` records the figures,
`SIGNOFF_CHAINS=5` runs the chains side by side). A configuration is signed
off only when its run prints SIGNOFF PASS. In the runs of release 1.7
all fifteen configurations gave SIGNOFF PASS.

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

* The partition's write ports are repaired to 10 ps above sign-off's hold
  requirement (a layout-only line, also in its hand-off constraints), and
  sign-off reads +10.7 ps there.
* Read back in OpenROAD's `sta`, the hand-off's output budgets against a
  reference pin read 19 to 33 ps easier than in sign-off's timer; that
  check stays failed (releases 1.6 and 1.7).
* A read on the edge after a write to the same address rests on the
  register file's simulation model.
* Three mutants of the top's draw survive as equivalent ones, unproved
  (run record "Survivors of the register-file top's mutant draw").
* DRC runs on sampled windows, and the rest of the die is unchecked.
* Releases 1.5 and 1.6 have no whole-workload power window and stitch the
  top's chains by place; release 1.4's flat check reads +14.5 ps.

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
