include = "signoff/feq_top.limits.toml"
design = "designs/feq_top.json"

[files]
synth = "build/synth/feq_top/feq_top.v"
def = "build/feq_top/14_fill.def"
gds = "build/feq_top/feq_top.gds"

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
to = ["u_apb.cfg_window"]
reason = "the window is held while its request is up and captured on the synchronized request"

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
reason = "reserved register bits ignore writes; only WINDOW[3:0] is writable"

# FAULTS
# One bad input for each of the project's own checks, each run on the
# narrowest target that still reads it. The IR check's fault is in the ECO
# top's configuration: the check reads this run's own power table, which a
# faults check of this run cannot yet have. The clock check's slew line is only a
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
