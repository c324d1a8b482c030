# Westbury-FEQ

Westbury-FEQ is the dual-polarization OFDM channel estimator and
frequency-domain equalizer of one optical sub-band of a coherent receiver
DSP. It estimates the 2x2 channel of each of 512 bins from a pair of
training symbols, inverts it, equalizes every bin at line rate, removes each
polarization's common phase and delivers the bins in natural order. It is
built in ASAP7 at 1.125 GHz as four identical hardened partitions
(`feq_part`) around a top (`feq_top`), 127,110 cells and 40 SRAM macros.

![Routed top level: four partitions beside the central column](doc/images/feq_top_routed.png)

The picture is the routed top of the final run (layout of commit d5acefb,
`make doc-images`); the partition's is `doc/images/feq_part_routed.png`.

**Status: not signed off.** The partition gives SIGNOFF PASS. The top gives
SIGNOFF OPEN: every check passes but DRC, which is open on one item that the
sign-off command cannot judge at the top (`signoff/pending`). Both levels
are routed with no router marker, meet setup and hold at SS and FF in both
modes, and pass the project's own checks.

## Targets

Figures come from the final run, "Final sign-off of both levels at RTL
freeze" in `runs/`, on the layout built from commit d5acefb (the top's
sign-off configuration of commit 5c3c06a), unless a row names another run.
Sign-off figures are the `signoff` command's; own checks are the project's
scripts (`make own-checks`, `check-scan`, `check-xprop`, `check-cpe-path`).

| target | limit | measured | source |
|---|---|---|---|
| throughput | 128 cycles a symbol | 128 | sign-off, bench workload |
| channel update | at most 4,865 cycles | 2,561 | sign-off, bench workload |
| partition cells at first synthesis | about 28,000 | 28,294 (INV_MULTS = 2) | "Trial synthesis: choice of INV_MULTS", fab06b7 |
| top's own cells at synthesis | about 15,000 | 13,977 | sign-off |
| cells of all levels | about 127,000 | 127,110 | sign-off |
| partition setup / hold | 0 or more | +36.6 / +13.3 ps | sign-off |
| top setup / hold | 0 or more | +48.4 / +13.7 ps | sign-off |
| flat setup at SS / hold at FF, both modes | 0 or more | +29.8 / +13.5 ps | own check |
| insertion delay from the corner pin | at most 600 ps | 395.6 ps at SS | own check |
| skew over both levels | at most 100 ps | 30.3 ps at SS, 15.1 ps at TT | own check |
| clock-pin slew at typical | 60 ps (sign-off) | 37.3 ps | own check |
| SLVT share | at most 28% | 14.7% | own check |
| partition utilization | 53% | 53.0% | sign-off |
| top channel width | at most 12 um | 10.8 um | own check |
| static IR, partition, at peak | at most 0.6% | 0.303% | sign-off |
| static IR, top, at peak | at most 1.8% | 0.935% | sign-off |
| static IR, both levels, 1.25 x peak | at most 3% | 1.58% VDD, 1.40% VSS | own check |
| power in the peak window | (estimate 220 to 370 mW) | 172.5 mW | sign-off |
| common-phase path | at most 24 cycles | 24 | own check |
| line / branch coverage | 90% | 100% / 100% | sign-off |
| mutants caught, top draw | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off |
| router markers, both levels | 0 | 0 / 0 | flow |
| DRC, top | no marker | 2,059 M4.W.3 markers, open | sign-off, `signoff/pending` |

Every power and IR figure rests on the SRAMs' typical-only views and is an
estimate.

## Open

* DRC at the top: the register files are black boxes inside the partition's
  GDS, and the command gives them no LEF-pin stand-in there, so the via
  landings on their M4 supply bars show as M4.W.3 markers. The partition's
  own run passes DRC on the same GDS. Listed in `signoff/pending` as a fault
  of the command; the partition's DRC is the stand-in check.
* The top's repair buffers vary between runs (3,000 to 9,000) with setup
  repair across the partitions; the last run has 3,160 and the count stays
  under the 30,000 limit.

## RTL freeze

The RTL is frozen at commit d5acefb; later changes need a reason from a
report, a review or a failing test. The outlines that 53% utilization gives
at freeze: partition 173.07 um by 82.08 um, die 405.49 um by 183.6 um.

## Use

The landing test, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the partition flow through global placement with its equivalence
proof, the floorplan check and the early constraint checks of both levels.
Other targets:

| target | what it builds |
|---|---|
| `make route-part gds-part views-part` | routed partition, GDS, LEF and one Liberty view per corner |
| `make route-top gds-top views-top` | routed top, the merged GDS and the top's views |
| `make signoff` | both levels from their sources, the sign-off command at each level and the own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, timing reports and IR maps |
| `make own-checks`, `check-scan`, `check-xprop`, `check-cpe-path` | the project's own checks |
| `make bench` | the top-level testbench, every run |

Required tools: the `signoff` command (the project's sign-off, configured in
`signoff/`), OpenROAD, KLayout, Verilator, Yosys, ImageMagick, GNU make and
Python 3, and the team's synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, which also says which tool runs each step.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and top-level testbench |
| `tests/` | unit benches and the benches of the own checks |
| `sim/` | simulation models of the SRAM macros and the clock gate |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by level, one per stage |
| `signoff/`, `designs/` | sign-off configurations, pending list and design descriptions |
| `scripts/`, `mk/` | own checks and make rules |
| `runs/` | table of runs, run records and recorded sign-off figures |
| `tools/` | the team tools' make include, synthesis script, hooks and notes |
