include = ["signoff/feq_top_eco3.limits.toml", "$power_window"]
design = "designs/feq_top_eco3.json"

[files]
synth = "build/synth_eco3/feq_top/feq_top.v"
def = "build/feq_top_eco3/14_fill.def"
gds = "build/feq_top_eco3/feq_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/feq_top_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/feq_top_lp_shift.sdc"]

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
lef = "build/feq_part_compact/views/feq_part.lef"
gds = "build/feq_part_compact/feq_part.gds"
lib = { slow = "build/feq_part_compact/views/feq_part_ss.lib", typical = "build/feq_part_compact/views/feq_part_tt.lib", fast = "build/feq_part_compact/views/feq_part_ff.lib" }
report = "$part_report"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# RELEASE 1.3 BESIDE IT
# The compact top runs release 1.3's top beside it as a second bench. ECO 3
# changes the ID that every such run reads and what a long symbol gives, so
# release 1.3's top is no twin of this one; the ECO 3 bench checks both
# against the model.

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement; the RTL declares the ports with outputs tied low"

# POWER
# The peak window signs off. Its [power] table is included, so that a run of
# another window can include a table of its own with -D power_window. Such a
# run also names the partition's report of that window in part_report.
[vars]
power_window = "signoff/windows/peak.toml"
part_report = "build/signoff/feq_part_compact/report.json"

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

# LONG's two word registers are the spare flops spare_3_3_flop (long_hold)
# and spare_2_2_flop (long_value), which keep their spare names in the
# layout (build/feq_top_eco3/12_eco3_patch.flops).
[[crossing]]
scheme = "qualified"
from = ["u_apb.status_hold", "spare_3_3_flop"]
to = ["u_apb.status_value", "spare_2_2_flop"]
reason = "the status word, LONG as its bit 20 included, is held while its request is up and captured on the synchronized request"

# scan_en has no entry. The crossings check holds it at 0 in every mode, through
# the [[inserted]] table above, so its wires into the apb_clk flops (chain 20 and the
# apb_clk spare flops) are no crossing there, and an entry that names it fails
# as matching nothing. The shift constraints time those flops against scan_en's
# own apb_clk delay instead.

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

# OWN TARGETS
# The patch maps the change onto free spare groups of the compact top, which
# stand in the base already, so no cell may be added, removed, moved or
# resized. Only the nets whose pins the patch moves are routed again.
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

# FAULTS
# One bad input for each of the project's own checks, run by the ECO top's
# targets on its database with the compact partition, the tables that its IR
# checks kept and the ECO 3 copy's RTL: those of the compact top, the floor
# (the partition alone, since the top's own report is being written), IR at
# the training window, the status word's crossing, the frozen list and the
# proof of the final netlist.
[[fault]]
name = "scan_enable_lost"
build = "python3 tests/faults/scan_enable_lost.py build/feq_part_compact/14_fill.v"
command = "make check-scan-part-eco3"
says = "SCAN FAIL 1 of 4 chains"
needs = ["build/feq_part_compact/14_fill.v"]

[[fault]]
name = "coef_valid_without_reset"
patch = "tests/faults/coef_valid_without_reset.patch"
command = "make check-xprop-part-eco3"
says = "sts_coef_valid is unknown"

[[fault]]
name = "phasor_valid_late"
patch = "tests/faults/phasor_valid_late.patch"
command = "make check-cpe-path-eco3"
says = "over the budget of 24"

[[fault]]
name = "spef_cap_unit"
build = "python3 tests/faults/spef_cap_unit.py build/feq_part_compact/14_fill.spef"
command = "make check-flat-timing-eco3 FLAT_TIMING_RUNS=func_ss"
says = "FAIL setup func ss"
needs = ["build/feq_part_compact/14_fill.v", "build/feq_part_compact/14_fill.spef", "build/feq_top_eco3/14_fill.v",
  "build/feq_top_eco3/14_fill.spef"]

[[fault]]
name = "scan_en_held"
patch = "tests/faults/scan_en_held.patch"
command = "make check-flat-timing-eco3 FLAT_TIMING_RUNS=shift_ss"
says = "FAIL scan_en setup shift ss: no path into the partitions"
needs = ["build/feq_part_compact/14_fill.v", "build/feq_part_compact/14_fill.spef", "build/feq_top_eco3/14_fill.v",
  "build/feq_top_eco3/14_fill.spef"]

[[fault]]
name = "view_scan_en_held"
build = "python3 tests/faults/view_scan_en_held.py build/feq_part_compact/views/feq_part_shift_views.sdc"
command = "make check-views-eco3"
says = "FAIL views feq_part shift ss scan_en setup: no arc from the view or the routed side"
needs = ["build/feq_part_compact/14_fill.odb", "build/feq_part_compact/14_fill.spef", "build/feq_part_compact/views/feq_part.lef",
  "build/feq_part_compact/views/feq_part_shift_views.sdc", "build/feq_top_eco3/14_fill.odb", "build/feq_top_eco3/14_fill.spef",
  "build/feq_top_eco3/views/feq_top.lef"]

[[fault]]
name = "spine_buffer_weak"
build = "python3 tests/faults/spine_buffer_weak.py build/feq_top_eco3/14_fill.v"
command = "make check-clock-eco3 CLOCK_RUNS=func_ss"
says = "FAIL skew func ss"
needs = ["build/feq_part_compact/14_fill.v", "build/feq_part_compact/14_fill.spef", "build/feq_top_eco3/14_fill.v",
  "build/feq_top_eco3/14_fill.spef"]

[[fault]]
name = "slvt_swap"
build = "python3 tests/faults/slvt_swap.py build/feq_part_compact/14_fill.def"
command = "make check-vt-eco3"
says = "FAIL slvt both levels"
needs = ["build/feq_part_compact/14_fill.def", "build/feq_top_eco3/14_fill.def"]

[[fault]]
name = "partition_moved"
build = "make fault-partition_moved FAULT_DB=build/feq_top_eco3/14_fill.odb"
command = "make check-layout-eco3"
says = "FAIL channels feq_top"
needs = ["build/feq_part_compact/14_fill.odb", "build/feq_top_eco3/14_fill.odb"]

[[fault]]
name = "wire_on_m7"
build = "make fault-wire_on_m7 FAULT_DB=build/feq_part_compact/14_fill.odb"
command = "make check-layout-eco3"
says = "FAIL signal feq_part"
needs = ["build/feq_part_compact/14_fill.odb", "build/feq_top_eco3/14_fill.odb"]

[[fault]]
name = "power_in_milliwatts"
build = "python3 tests/faults/power_in_milliwatts.py build/checks_eco3/ir_power/feq_part.tsv"
command = "make check-ir-eco3 COMPACT_PART_POWER=build/checks_eco3/ir_power/feq_part.tsv ECO3_TOP_POWER=build/checks_eco3/ir_power/feq_top.tsv"
says = "FAIL ir VDD partition cells at 1.25 x peak"
needs = ["build/feq_part_compact/14_fill.odb", "build/feq_top_eco3/14_fill.odb", "build/feq_part_compact/14_fill.def",
  "build/feq_top_eco3/14_fill.def", "build/checks_eco3/ir_power/feq_part.tsv", "build/checks_eco3/ir_power/feq_top.tsv"]

[[fault]]
name = "spare_group_removed"
build = "make fault-spare_group_removed FAULT_DB=build/feq_top_eco3/14_fill.odb"
command = "make check-inventory-eco3"
says = "FAIL cells feq_top"
needs = ["build/feq_part_compact/14_fill.odb", "build/feq_top_eco3/14_fill.odb", "build/feq_part_compact/spares.tsv",
  "build/feq_top_eco3/spares.tsv"]

[[fault]]
name = "hold_buffers_of_release_1_4"
build = "cp build/feq_part_lp/14_fill.v build/feq_part_compact/14_fill.v"
command = "make check-hold-buffers-eco3"
says = "FAIL hold buffers feq_part:"
needs = ["build/feq_part_lp/14_fill.v", "build/feq_part_compact/14_fill.v", "build/feq_top_eco3/14_fill.v"]

[[fault]]
name = "floor_report_low"
build = "python3 tests/faults/floor_report_low.py build/signoff/feq_part_compact/report.json"
command = "make check-floor-eco3 FLOOR_LEVELS=partition"
says = "FAIL floor partition sign-off"
needs = ["build/feq_part_compact/14_fill.v", "build/feq_part_compact/14_fill.spef", "build/feq_top_eco3/14_fill.v",
  "build/feq_top_eco3/14_fill.spef", "build/feq_part_compact/reports/final_func_timing.rpt",
  "build/feq_top_eco3/reports/final_func_timing.rpt", "build/signoff/feq_part_compact/report.json"]

[[fault]]
name = "gate_fanout_short"
build = "python3 tests/faults/gate_fanout_short.py --netlist build/feq_part_compact/14_fill.v --gate u_delay.u_head_gate.u_icg --out build/feq_part_compact/14_fill.v"
command = "make check-gating-eco3"
says = "u_delay.u_head_gate.u_icg"
needs = ["build/feq_part_compact/14_fill.v", "build/feq_top_eco3/14_fill.v"]

[[fault]]
name = "power_in_milliwatts_training"
build = "python3 tests/faults/power_in_milliwatts.py build/checks_eco3_train/ir_power/feq_part.tsv"
command = "make check-ir-train-eco3 ECO3_TRAIN_PART_POWER=build/checks_eco3_train/ir_power/feq_part.tsv ECO3_TRAIN_TOP_POWER=build/checks_eco3_train/ir_power/feq_top.tsv"
says = "FAIL ir VDD partition cells at 1.25 x the training window"
needs = ["build/feq_part_compact/14_fill.odb", "build/feq_top_eco3/14_fill.odb", "build/feq_part_compact/14_fill.def",
  "build/feq_top_eco3/14_fill.def", "build/checks_eco3_train/ir_power/feq_part.tsv", "build/checks_eco3_train/ir_power/feq_top.tsv"]

[[fault]]
name = "status_bit_unheld"
build = "python3 tests/faults/status_bit_unheld.py build/feq_top_eco3/14_fill.v build/feq_top_eco3/12_eco3_patch.flops"
command = "make check-status-word-eco3"
says = "FAIL status word bit 20"
needs = ["build/feq_part_compact/14_fill.v", "build/feq_part_compact/14_fill.spef", "build/feq_top_eco3/14_fill.v",
  "build/feq_top_eco3/14_fill.spef", "build/feq_top_eco3/12_eco3_patch.flops"]

[[fault]]
name = "proof_of_unheld_status_bit"
build = "python3 tests/faults/status_bit_unheld.py build/feq_top_eco3/14_fill.v build/feq_top_eco3/12_eco3_patch.flops"
command = "make eco3-proof"
says = "PROOF FAIL"
needs = ["build/feq_top_eco3/14_fill.v", "build/feq_top_eco3/12_eco3_patch.flops", "build/synth_eco3/feq_top/feq_top.v",
  "build/feq_part_compact/views/feq_part_ss.lib"]

[[fault]]
name = "frozen_list_short"
build = "python3 tests/faults/frozen_list_short.py signoff/feq_top_eco3.toml"
command = "make eco3-frozen-list"
says = "FROZEN LIST FAIL: 1 changes not listed"
needs = ["build/feq_top_eco3/14_fill.odb", "build/feq_top_eco3/reports/eco3_spares.rpt", "build/feq_top_eco3/reports/eco3_nets.rpt"]

# FROZEN
# ECO 3 is made on the compact top's routed database in metal alone: ports,
# pins, their order, the outline and the base layers stay, the clock tree
# and every cell's connections but those of the patch stay, and so does
# every layer from M7 up with the vias from V6 up. The cells whose
# connections change are the used spares and the cells whose pins the patch
# cuts.
[frozen]
start = "build/feq_top_compact/14_fill.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "netlist", "clock_tree"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8", "V9"]
reason = "a metal-only change on free spare groups; each used spare and each cut cell changes its connections"
# Written by scripts/eco_frozen_list.py --write from the ECO's change
# reports; make eco3-frozen-list fails when the two differ.
except = [
  "_28195_",
  "_28205_",
  "_28207_",
  "_28208_",
  "_28236_",
  "_28238_",
  "_28285_",
  "output11963",
  "spare_0_2_nand2_0",
  "spare_0_2_nor2_0",
  "spare_10_1_nand2_1",
  "spare_10_1_nor2_0",
  "spare_10_2_inv_0",
  "spare_10_2_nand2_0",
  "spare_10_2_nand2_1",
  "spare_10_2_nor2_0",
  "spare_10_2_nor2_1",
  "spare_10_2_oai22",
  "spare_10_3_inv_0",
  "spare_10_3_inv_1",
  "spare_10_3_nand2_1",
  "spare_10_3_nor2_0",
  "spare_10_3_oai22",
  "spare_10_4_nand2_0",
  "spare_10_4_nand2_1",
  "spare_2_2_aoi22",
  "spare_2_2_flop",
  "spare_2_2_inv_1",
  "spare_3_3_aoi22",
  "spare_3_3_flop",
  "spare_3_3_inv_1",
  "spare_8_3_flop",
  "spare_9_3_aoi22",
  "spare_9_3_flop",
  "spare_9_3_inv_1",
]
