include = "signoff/feq_top_eco1.limits.toml"
design = "designs/feq_top_eco1.json"

[files]
synth = "build/synth/feq_top_eco1/feq_top.v"
def = "build/feq_top_eco1/14_fill.def"
gds = "build/feq_top_eco1/feq_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/feq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/feq_top_shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "scan_*[20]"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0889]
output_ns = [0.0, 0.0889]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# MACROS
[[macro]]
name = "feq_part"
lef = "build/feq_part/views/feq_part.lef"
gds = "build/feq_part/feq_part.gds"
lib = { slow = "build/feq_part/views/feq_part_ss.lib", typical = "build/feq_part/views/feq_part_tt.lib", fast = "build/feq_part/views/feq_part_ff.lib" }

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
[power]
workload = "test=workload,seed=1"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync_rst.meta", "u_reset.u_sync_rst_in_apb.meta"]
reason = "rst_n is asynchronous; it is synchronized in clk and, for the bridge, in apb_clk"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_reset.u_sync_apb_rst.meta", "u_reset.u_sync_apb_rst_in_clk.meta"]
reason = "apb_rst_n is asynchronous; it is synchronized in apb_clk and, for the bridge, in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.set_ack", "u_apb.set_req", "u_apb.status_ack", "u_apb.status_req"]
reason = "request and acknowledge levels of the four-phase settings and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_apb.set_data"]
to = ["u_apb.cfg_window", "u_apb.cfg_control"]
reason = "the settings word (window and CONTROL) is held while its request is up and captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.status_hold"]
to = ["u_apb.status_value"]
reason = "the status word is held while its request is up and captured on the synchronized request"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["apb_prdata"]
reason = "reserved register bits read as zero, as the interface specification says; some bits of the read data are zero in every register"

[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "the APB port has no wait states, so PREADY is tied high, as the interface specification says"

[[allow]]
what = "unread_input"
names = ["apb_pwdata"]
reason = "reserved register bits ignore writes; only WINDOW[3:0] and CONTROL[1:0] are writable"

# FAULTS
# One bad input for each of the project's own checks, each run on the
# narrowest target that still reads it. The checks are the same scripts for
# both tops, and the faults damage the released databases and the tables
# that the release's IR check kept, which make signoff has built by the time
# this configuration runs. The clock check's slew line is only a
# note, since sign-off judges the clock pin slew, so it has no fault here.
[[fault]]
name = "scan_enable_lost"
build = "python3 tests/faults/scan_enable_lost.py"
command = "make -o build/feq_part/14_fill.v check-scan-part"
says = "SCAN FAIL 1 of 4 chains"
needs = ["build/feq_part/14_fill.v"]

[[fault]]
name = "coef_valid_without_reset"
patch = "tests/faults/coef_valid_without_reset.patch"
command = "make check-xprop-part"
says = "sts_coef_valid is unknown"

[[fault]]
name = "phasor_valid_late"
patch = "tests/faults/phasor_valid_late.patch"
command = "make check-cpe-path"
says = "over the budget of 24"

[[fault]]
name = "spef_cap_unit"
build = "python3 tests/faults/spef_cap_unit.py"
command = "make check-flat-timing FLAT_TIMING_RUNS=func_ss"
says = "FAIL setup func ss"
needs = ["build/feq_part/14_fill.v", "build/feq_part/14_fill.spef", "build/feq_top/14_fill.v", "build/feq_top/14_fill.spef"]

[[fault]]
name = "spine_buffer_weak"
build = "python3 tests/faults/spine_buffer_weak.py"
command = "make check-clock CLOCK_RUNS=func_ss"
says = "FAIL skew func ss"
needs = ["build/feq_part/14_fill.v", "build/feq_part/14_fill.spef", "build/feq_top/14_fill.v", "build/feq_top/14_fill.spef"]

[[fault]]
name = "slvt_swap"
build = "python3 tests/faults/slvt_swap.py"
command = "make check-vt"
says = "FAIL slvt both levels"
needs = ["build/feq_part/14_fill.def", "build/feq_top/14_fill.def"]

[[fault]]
name = "partition_moved"
build = "make fault-partition_moved"
command = "make check-layout"
says = "FAIL channels feq_top"
needs = ["build/feq_part/14_fill.odb", "build/feq_top/14_fill.odb"]

[[fault]]
name = "wire_on_m7"
build = "make fault-wire_on_m7"
command = "make check-layout"
says = "FAIL signal feq_part"
needs = ["build/feq_part/14_fill.odb", "build/feq_top/14_fill.odb"]

[[fault]]
name = "power_in_milliwatts"
build = "python3 tests/faults/power_in_milliwatts.py"
command = "make check-ir SIGNOFF_PART_POWER=build/checks/ir_power/feq_part.tsv SIGNOFF_TOP_POWER=build/checks/ir_power/feq_top.tsv"
says = "FAIL ir VDD partition cells at 1.25 x peak"
needs = ["build/feq_part/14_fill.odb", "build/feq_top/14_fill.odb", "build/feq_part/14_fill.def",
  "build/feq_top/14_fill.def", "build/checks/ir_power/feq_part.tsv", "build/checks/ir_power/feq_top.tsv"]

# CHANGE SIZE
# From the change as synthesized: 250 cone cells and 7 flops added, the 72
# released cells of the old cones removed, 469 nets with a new or moved pin,
# whose routing the router's repair of neighbours about doubles. The bounds
# leave room for the post-route ECO stage's buffers and sizing, and no
# released cell may move. The run record "ECO 1" derives them.
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_resized"
max = 50

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1250

# FROZEN
[frozen]
start = "build/feq_top/14_fill.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Written by scripts/eco_frozen_list.py --write from the ECO's change
# reports; make eco1-frozen-list fails when the two differ.
except = [
  "_16331_",
  "_16334_",
  "_17184_",
  "_18293_",
  "_18294_",
  "_18295_",
  "_18296_",
  "_18297_",
  "_18298_",
  "_18299_",
  "_18300_",
  "_18301_",
  "_18302_",
  "_18303_",
  "_18304_",
  "_18305_",
  "_18306_",
  "_18307_",
  "_18308_",
  "_18349_",
  "_18350_",
  "_18351_",
  "_18352_",
  "_18353_",
  "_18354_",
  "_18355_",
  "_18356_",
  "_18357_",
  "_18358_",
  "_18359_",
  "_18360_",
  "_18361_",
  "_18362_",
  "_18363_",
  "_18364_",
  "_18508_",
  "_18509_",
  "_18510_",
  "_18511_",
  "_18512_",
  "_18513_",
  "_18514_",
  "_18515_",
  "_18516_",
  "_18517_",
  "_18518_",
  "_18519_",
  "_18520_",
  "_18521_",
  "_18522_",
  "_18523_",
  "_18524_",
  "_18525_",
  "_18526_",
  "_18527_",
  "_18528_",
  "_18529_",
  "_18530_",
  "_18531_",
  "_18532_",
  "_18533_",
  "_18534_",
  "_18535_",
  "_18536_",
  "_18537_",
  "_18538_",
  "_18539_",
  "_26975_",
  "_26976_",
  "_26977_",
  "_27013_",
  "hold17794",
  "u_apb.cfg_control[0]$_DFFE_PP_",
  "u_apb.cfg_control[1]$_DFFE_PP_",
  "u_apb.control[0]$_DFFE_PP_",
  "u_apb.control[1]$_DFFE_PP_",
  "u_apb.read_control$_SDFF_PP0_",
  "u_apb.set_data[4]$_DFFE_PP_",
  "u_apb.set_data[5]$_DFFE_PP_",
]
reason = "each removed cell is released logic of a compare point whose function the change alters, and each added flop is a new register of CONTROL, its read term, the settings word or its clk side copy"
