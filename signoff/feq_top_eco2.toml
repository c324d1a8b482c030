include = "signoff/feq_top_eco2.limits.toml"
design = "designs/feq_top_eco2.json"

[files]
synth = "build/synth_eco2/feq_top/feq_top.v"
def = "build/feq_top_eco2/14_fill.def"
gds = "build/feq_top_eco2/feq_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/feq_top_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/feq_top_1200_shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "scan_*[20]"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0833]
output_ns = [0.0, 0.0833]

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
lef = "build/feq_part_spares/views/feq_part.lef"
gds = "build/feq_part_spares/feq_part.gds"
lib = { slow = "build/feq_part_spares/views/feq_part_ss.lib", typical = "build/feq_part_spares/views/feq_part_tt.lib", fast = "build/feq_part_spares/views/feq_part_ff.lib" }
report = "build/signoff/feq_part_spares/report.json"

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
workload = "test=workload,seed=1,period_ns=0.8333"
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

# CHANGE SIZE
# A metal-only change on the spares base: the patch's 66 cells are spares
# that stand in the base already, so no cell may be added, removed, moved or
# resized. Only the nets whose pins the patch moves are routed again (94 on
# the built layout).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200

# FROZEN
# Every cell, fill included, stays where the spares base has it, and the
# masks from V6 up stay as they are, so the change lies on M1 to M6 and the
# vias between them.
[frozen]
start = "build/feq_top_spares/14_fill.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8", "V9"]
