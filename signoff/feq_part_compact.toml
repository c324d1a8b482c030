include = ["signoff/feq_part_compact.limits.toml", "$power_window"]
design = "designs/feq_part_compact.json"

[files]
synth = "build/synth_lp/feq_part/feq_part.v"
def = "build/feq_part_compact/14_fill.def"
gds = "build/feq_part_compact/feq_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/feq_part_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/feq_part_lp_shift.sdc"]

# PORT BUDGETS
# The release's rule at 833.3 ps: scan ports keep a tenth of the period
# outside, and the top takes 45% of every other crossing.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0833]
output_ns = [0.0, 0.0833]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement; the RTL declares the ports with outputs tied low"

# POWER
# The peak window signs off. Its [power] table is included, so that a run of
# another window can include a table of its own with -D power_window.
[vars]
power_window = "signoff/windows/peak.toml"

# PARTITION PORTS
# The top reads the partition's flags only under out_valid and its edge words only under
# their valid flags, so its bench cannot see these rules broken at a partition's pins.
[[extra_bench]]
top = "feq_part_tb"
files = ["model/feq_model_pkg.sv", "tb/feq_stim_pkg.sv", "tb/feq_part_tb.sv"]
plusargs = ["+test=frame +seed=1 +period_ns=0.8333", "+test=frame +seed=2 +period_ns=0.8333"]

# RELEASE 1.3 BESIDE IT
# Release 1.4, and with it the compact release 1.5, must hold every value of release 1.3, including data words
# outside their valid flags, where the locked benches judge nothing. Release
# 1.3's partition, renamed by make twin-sources, runs beside the design, and
# every port must match it in every cycle.
[[extra_bench]]
top = "feq_part_twin_tb"
files = ["build/twin/release13_feq_part.sv", "build/lp/src/model/feq_model_pkg.sv", "build/lp/src/tb/feq_stim_pkg.sv",
  "tests/twin/feq_part_twin_tb.sv"]
plusargs = ["+test=update +seed=1 +part=1 +period_ns=0.8333", "+test=cut +seed=2 +part=2 +period_ns=0.8333",
  "+test=stream +seed=3 +part=0 +period_ns=0.8333", "+test=stream +seed=4 +part=3 +period_ns=0.8333"]

# FROZEN
# The compact partition is release 1.4's on a smaller outline: its ports and
# their order along the inner edge are those of the power partition, while
# the outline and the pins' positions are its own.
[frozen]
start = "build/feq_part_lp/14_fill.def"
keep = ["ports", "pin_order"]
