include = ["signoff/feq_part_rf.limits.toml", "$power_window"]
design = "designs/feq_part_rf.json"

[files]
synth = "build/synth_rf/feq_part/feq_part.v"
def = "build/feq_part_rf/14_fill.def"
gds = "build/feq_part_rf/feq_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/feq_part_rf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/feq_part_rf_shift.sdc"]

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
files = ["build/rf/src/model/feq_model_pkg.sv", "build/rf/src/tb/feq_stim_pkg.sv", "build/rf/src/tb/feq_part_tb.sv"]
plusargs = ["+test=frame +seed=1 +period_ns=0.8333", "+test=frame +seed=2 +period_ns=0.8333"]

# RELEASE 1.3 BESIDE IT
# The register-file partition keeps release 1.4's function, and its wrapper
# keeps the single-port SRAM's read data in every cycle, so it must hold
# every value of release 1.3 too, data words outside their valid flags
# included. Release 1.3's partition, renamed by make twin-sources, runs beside
# it, and every port must match it in every cycle.
[[extra_bench]]
top = "feq_part_twin_tb"
files = ["build/twin/release13_feq_part.sv", "build/rf/src/model/feq_model_pkg.sv", "build/rf/src/tb/feq_stim_pkg.sv",
  "tests/twin/feq_part_twin_tb.sv"]
plusargs = ["+test=update +seed=1 +part=1 +period_ns=0.8333", "+test=cut +seed=2 +part=2 +period_ns=0.8333",
  "+test=stream +seed=3 +part=0 +period_ns=0.8333", "+test=stream +seed=4 +part=3 +period_ns=0.8333"]

# FAULTS
# One bad input for each of the derivative's own checks of the register
# files: the wrapper bench on a wrapper whose port enables follow scan_en, the
# macro derate without its lines, and the floorplan check on a partition with
# one register file's VSS straps removed and with two register files sharing
# a mask tie.
[[fault]]
name = "rf_enables_follow_scan_en"
build = "make rf-sources && python3 tests/faults/rf_enables_follow_scan_en.py build/rf/src/rtl/feq_sram_sp.sv"
command = "make unit-rf"
says = "(write, scan_en 1, address"
needs = ["build/rf/src/rtl/feq_sram_sp.sv"]

[[fault]]
name = "rf_derate_dropped"
patch = "tests/faults/rf_derate_dropped.patch"
command = "make check-macro-derate"
says = "FAIL derate feq_part func"
needs = ["build/feq_part_rf/14_fill.odb", "build/feq_part_rf/14_fill.v", "build/feq_part_rf/14_fill.spef",
  "build/feq_top_rf/14_fill.odb", "build/feq_top_rf/14_fill.v", "build/feq_top_rf/14_fill.spef"]

[[fault]]
name = "rf_strap_removed"
build = "make fault-rf_strap_removed"
command = "make check-rf-floorplan"
says = "FAIL straps feq_part u_coef.g_ram[0].u_sram.u_ram"
needs = ["build/feq_part_rf/14_fill.odb", "build/feq_top_rf/14_fill.odb"]

[[fault]]
name = "rf_mask_tie_shared"
build = "make fault-rf_mask_tie_shared"
command = "make check-rf-floorplan"
says = "mask_tie0 also holds"
needs = ["build/feq_part_rf/14_fill.odb", "build/feq_top_rf/14_fill.odb"]

# FROZEN
# The register-file partition is release 1.5's on other macros: its ports
# and their order along the inner edge are those of the compact partition,
# while the outline, the floorplan and the pins' positions are its own. The
# start is the compact partition's DEF without its SRAMs (make rf-starts).
[frozen]
start = "build/rf/feq_part_compact_start.def"
keep = ["ports", "pin_order"]
