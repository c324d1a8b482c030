include = ["signoff/feq_top_compact.limits.toml", "$power_window"]
design = "designs/feq_top_compact.json"

[files]
synth = "build/synth_lp/feq_top/feq_top.v"
def = "build/feq_top_compact/14_fill.def"
gds = "build/feq_top_compact/feq_top.gds"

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
# Release 1.4, and with it the compact release 1.5, must hold every value of release 1.3, including data words
# outside their valid flags and streams whose output the specification leaves
# undefined, where the locked bench judges nothing. Release 1.3's top,
# renamed by make twin-sources, runs beside the design, and every port must
# match it in every cycle.
[[extra_bench]]
top = "feq_top_twin_tb"
files = ["build/twin/release13_feq_top.sv", "build/lp/src/model/feq_model_pkg.sv", "build/lp/src/tb/feq_stim_pkg.sv",
  "tests/twin/feq_top_twin_tb.sv"]
plusargs = ["+test=update +seed=1 +period_ns=0.8333", "+test=cut +seed=2 +period_ns=0.8333",
  "+test=stream +seed=3 +period_ns=0.8333"]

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

[[crossing]]
scheme = "qualified"
from = ["u_apb.status_hold"]
to = ["u_apb.status_value"]
reason = "the status word is held while its request is up and captured on the synchronized request"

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

# FAULTS
# One bad input for each of the project's own checks, run by the targets of
# the compact levels on their databases, the tables that their IR check kept
# and the power copy's RTL, one for the spare inventory, and one each for the
# release's checks: the hold-buffer count (release 1.4's partition netlist in
# the compact one's place), the setup floor (the partition alone, since the
# top's own report is being written) and the gating report. The flat check's
# reading of the grade's period is shown by the grade's own configuration,
# whose constraints these are.
[[fault]]
name = "scan_enable_lost"
build = "python3 tests/faults/scan_enable_lost.py build/feq_part_compact/14_fill.v"
command = "make check-scan-part-compact"
says = "SCAN FAIL 1 of 4 chains"
needs = ["build/feq_part_compact/14_fill.v"]

[[fault]]
name = "coef_valid_without_reset"
patch = "tests/faults/coef_valid_without_reset.patch"
command = "make check-xprop-part-compact"
says = "sts_coef_valid is unknown"

[[fault]]
name = "phasor_valid_late"
patch = "tests/faults/phasor_valid_late.patch"
command = "make check-cpe-path-compact"
says = "over the budget of 24"

[[fault]]
name = "spef_cap_unit"
build = "python3 tests/faults/spef_cap_unit.py build/feq_part_compact/14_fill.spef"
command = "make check-flat-timing-compact FLAT_TIMING_RUNS=func_ss"
says = "FAIL setup func ss"
needs = ["build/feq_part_compact/14_fill.v", "build/feq_part_compact/14_fill.spef", "build/feq_top_compact/14_fill.v",
  "build/feq_top_compact/14_fill.spef"]

[[fault]]
name = "scan_en_held"
patch = "tests/faults/scan_en_held.patch"
command = "make check-flat-timing-compact FLAT_TIMING_RUNS=shift_ss"
says = "FAIL scan_en setup shift ss: no path into the partitions"
needs = ["build/feq_part_compact/14_fill.v", "build/feq_part_compact/14_fill.spef", "build/feq_top_compact/14_fill.v",
  "build/feq_top_compact/14_fill.spef"]

[[fault]]
name = "view_scan_en_held"
build = "python3 tests/faults/view_scan_en_held.py build/feq_part_compact/views/feq_part_shift_views.sdc"
command = "make check-views-compact"
says = "FAIL views feq_part shift ss scan_en setup: no arc from the view or the routed side"
needs = ["build/feq_part_compact/14_fill.odb", "build/feq_part_compact/14_fill.spef", "build/feq_part_compact/views/feq_part.lef",
  "build/feq_part_compact/views/feq_part_shift_views.sdc", "build/feq_top_compact/14_fill.odb", "build/feq_top_compact/14_fill.spef",
  "build/feq_top_compact/views/feq_top.lef"]

[[fault]]
name = "spine_buffer_weak"
build = "python3 tests/faults/spine_buffer_weak.py build/feq_top_compact/14_fill.v"
command = "make check-clock-compact CLOCK_RUNS=func_ss"
says = "FAIL skew func ss"
needs = ["build/feq_part_compact/14_fill.v", "build/feq_part_compact/14_fill.spef", "build/feq_top_compact/14_fill.v",
  "build/feq_top_compact/14_fill.spef"]

[[fault]]
name = "slvt_swap"
build = "python3 tests/faults/slvt_swap.py build/feq_part_compact/14_fill.def"
command = "make check-vt-compact"
says = "FAIL slvt both levels"
needs = ["build/feq_part_compact/14_fill.def", "build/feq_top_compact/14_fill.def"]

[[fault]]
name = "partition_moved"
build = "make fault-partition_moved FAULT_DB=build/feq_top_compact/14_fill.odb"
command = "make check-layout-compact"
says = "FAIL channels feq_top"
needs = ["build/feq_part_compact/14_fill.odb", "build/feq_top_compact/14_fill.odb"]

[[fault]]
name = "wire_on_m7"
build = "make fault-wire_on_m7 FAULT_DB=build/feq_part_compact/14_fill.odb"
command = "make check-layout-compact"
says = "FAIL signal feq_part"
needs = ["build/feq_part_compact/14_fill.odb", "build/feq_top_compact/14_fill.odb"]

[[fault]]
name = "power_in_milliwatts"
build = "python3 tests/faults/power_in_milliwatts.py build/checks_compact/ir_power/feq_part.tsv"
command = "make check-ir-compact COMPACT_PART_POWER=build/checks_compact/ir_power/feq_part.tsv COMPACT_TOP_POWER=build/checks_compact/ir_power/feq_top.tsv"
says = "FAIL ir VDD partition cells at 1.25 x peak"
needs = ["build/feq_part_compact/14_fill.odb", "build/feq_top_compact/14_fill.odb", "build/feq_part_compact/14_fill.def",
  "build/feq_top_compact/14_fill.def", "build/checks_compact/ir_power/feq_part.tsv", "build/checks_compact/ir_power/feq_top.tsv"]

[[fault]]
name = "spare_group_removed"
build = "make fault-spare_group_removed FAULT_DB=build/feq_top_compact/14_fill.odb"
command = "make check-inventory-compact"
says = "FAIL cells feq_top"
needs = ["build/feq_part_compact/14_fill.odb", "build/feq_top_compact/14_fill.odb", "build/feq_part_compact/spares.tsv",
  "build/feq_top_compact/spares.tsv"]

[[fault]]
name = "hold_buffers_of_release_1_4"
build = "cp build/feq_part_lp/14_fill.v build/feq_part_compact/14_fill.v"
command = "make check-hold-buffers-compact"
says = "FAIL hold buffers feq_part:"
needs = ["build/feq_part_lp/14_fill.v", "build/feq_part_compact/14_fill.v", "build/feq_top_compact/14_fill.v"]

[[fault]]
name = "floor_report_low"
build = "python3 tests/faults/floor_report_low.py build/signoff/feq_part_compact/report.json"
command = "make check-floor-compact FLOOR_LEVELS=partition"
says = "FAIL floor partition sign-off"
needs = ["build/feq_part_compact/14_fill.v", "build/feq_part_compact/14_fill.spef", "build/feq_top_compact/14_fill.v",
  "build/feq_top_compact/14_fill.spef", "build/feq_part_compact/reports/final_func_timing.rpt",
  "build/feq_top_compact/reports/final_func_timing.rpt", "build/signoff/feq_part_compact/report.json"]

[[fault]]
name = "gate_fanout_short"
build = "python3 tests/faults/gate_fanout_short.py --netlist build/feq_part_compact/14_fill.v --gate u_delay.u_head_gate.u_icg --out build/feq_part_compact/14_fill.v"
command = "make check-gating-compact"
says = "u_delay.u_head_gate.u_icg"
needs = ["build/feq_part_compact/14_fill.v", "build/feq_top_compact/14_fill.v"]

# FROZEN
# The compact top is release 1.4's on a smaller die: its ports and their
# order along each edge are those of the power top, while the outline and
# the pins' positions are its own.
[frozen]
start = "build/feq_top_lp/14_fill.def"
keep = ["ports", "pin_order"]
