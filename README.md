# Westbury-FEQ

Westbury-FEQ is the dual-polarization OFDM channel estimator and
frequency-domain equalizer of one optical sub-band of a coherent receiver
DSP. It estimates the 2x2 channel of each of 512 bins from a pair of
training symbols, inverts it, equalizes every bin at line rate, removes each
polarization's common phase and delivers the bins in natural order. It is
built in ASAP7 at 1.125 GHz as four identical hardened partitions
(`feq_part`) around a top (`feq_top`), with 40 SRAM macros.

![Routed top level: four partitions beside the central column](doc/images/feq_top_routed.png)

The picture is the routed top of commit 4ed65e7 (`make doc-images`).

**Status: not signed off.** Both levels are routed with no router marker and
meet setup and hold at SS and FF in both modes. The partition has passed a
whole sign-off run except the checks listed as open below; the top has not
had a whole sign-off run yet. Every miss is listed in `signoff/pending`.

## Targets

Figures name the run record in `runs/` and the commit of the layout or RTL
that gave them.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 128 cycles a symbol | 128 | bench workload, c4b5fbe |
| channel update | at most 4,865 cycles | 2,561 | bench workload, c4b5fbe |
| partition cells at first synthesis | about 28,000 | 28,294 (INV_MULTS = 2) | inv-mults-trial, fab06b7 |
| top's own cells at first synthesis | about 15,000 | 14,119 | top-first-route, 6d9d5f3 |
| partition setup, SS, func | 0 or more | +31.2 ps (flow), +39.6 ps (sign-off) | part-first-signoff, 5e2dfe5 |
| partition hold, FF | 0 or more | +12.8 ps (flow), +8.9 ps (sign-off) | part-first-signoff, 5e2dfe5 |
| top setup, SS, func | 0 or more | +79.0 ps (flow) | top-first-route, 4ed65e7 |
| top hold, FF | 0 or more | +14.3 ps (flow) | top-first-route, 4ed65e7 |
| flat setup / hold over both levels | 0 or more | +31.2 / +12.8 ps | own check, 8210852 |
| insertion delay from the corner pin | at most 600 ps | 374.8 ps at SS | own check, 8210852 |
| skew over both levels | at most 100 ps | 34.0 ps at SS | own check, 8210852 |
| SLVT share | at most 28% | 16.6% | own check, 8210852 |
| partition utilization | 53% | 55.2% | part-first-route, f5b34c4 |
| top channel width | at most 12 um | 10.8 um | own check, 8210852 |
| static IR, partition, at peak | at most 0.6% | 0.288% | part-first-signoff, f5b34c4 |
| static IR, top, at peak | at most 1.8% | 1.34% (grid only, estimated power) | grid-ir-first-floorplan, 18f1d17 |
| static IR, both levels, 1.25 x peak | at most 3% | 1.61% (estimated power) | own check, 8210852 |
| common-phase path | at most 24 cycles | 24 | own check, a0410b3 |
| router markers, both levels | 0 | 0 / 0 | top-first-route, 4ed65e7 |

Figures marked estimated rest on power spread by area; every power and IR
figure also rests on the SRAMs' typical-only views.

## Open

See `signoff/pending` for the current list with figures. In short: the top
has had no whole sign-off run, so its power, IR, DRC and LVS are not judged
yet; the own IR check at 1.25 times peak waits for both levels' sign-off
power tables; `runs/signoff.csv` has not been recorded.

## Use

The landing test, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
partition flow through global placement with its equivalence proof, the
floorplan check and the early constraint checks of both levels. Other
targets:

| target | what it builds |
|---|---|
| `make route-part gds-part views-part` | routed partition, GDS, LEF and one Liberty view per corner |
| `make route-top gds-top` | routed top and the merged GDS |
| `make own-checks`, `check-scan`, `check-xprop`, `check-cpe-path` | the project's own checks |
| `make bench` | the top-level testbench, every run |

Required tools: the `signoff` command (the project's sign-off, configured in
`signoff/`), OpenROAD, KLayout, Verilator, Yosys, GNU make and Python 3, and
the team's synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step.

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
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `scripts/`, `mk/` | own checks and make rules |
| `runs/` | table of runs and run records |
| `tools/` | the team tools' make include, synthesis script and notes |
