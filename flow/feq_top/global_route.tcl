source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../common/reports.tcl
source [file dirname [info script]]/../common/shift_hold.tcl
source [file dirname [info script]]/levels.tcl

set ::clock_tree_built 1
load_stage 10_cts {ss ff}
read_partition_views
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers {M5 M6 M7}

# LAYERS
# The top's signals use M2 to M7 and its clock M4 to M7. Over the partitions
# every layer up to M6 is blocked by their LEF, so M7, vertical, is the only
# way across them; the channels and the column carry the rest. M7 keeps its
# whole capacity after the grid's straps, which are already taken out. The
# shares held back for the detailed router are small, since the mouths of
# the lanes between the reorder SRAMs overflowed by a track with larger
# ones, where the detailed router had room to spare.
set_routing_layers -signal $signal_layers -clock $clock_layers
set adjustments {M2 0.20 M3 0.10 M4 0.20 M5 0.15 M6 0.10 M7 0.0}
foreach {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# tee runs its command as a list, without substitution.
tee -variable first_route [list global_route -congestion_report_file [report_file route_congestion.rpt] -verbose]
estimate_parasitics -global_routing

# The mean clock arrival that the port budgets follow is taken again on the
# routed wires.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage_timing global_route_before_repair

# REPAIR
# The trunk and its pads are kept as built; the leaf trees may be sized.
# Design rules are repaired only where the routes broke a limit, since the
# repair also buffers some 4,500 nets that cross the partitions and SRAMs,
# which no limit asks for. The whole design is routed again afterwards.
proc design_rule_faults {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
}
set routed_faults [design_rule_faults]
if {$routed_faults > 0} {
  repair_design
}
set setup_margin $route_setup_margin
set hold_margin 15
repair_timing -setup -setup_margin $setup_margin -skip_remap
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold global_route $hold_margin
detailed_placement
check_placement -verbose -report_file_name [report_file route_placement_faults.rpt]
tee -variable final_route \
  [list global_route -congestion_report_file [report_file route_congestion_repaired.rpt] -verbose]

# An edge still over its adjusted capacity after the repair, so far always
# at a lane's mouth, is cured by holding back 0.05 less on every layer and
# routing again.
proc overflow_tracks {log} {
  if {![regexp {^(\d+) tracks} [route_overflow $log] -> tracks]} {
    error "the global route's overflow was not read"
  }
  return $tracks
}
for {set retry 1} {$retry <= 2 && [overflow_tracks $final_route] > 0} {incr retry} {
  set adjustments [concat {*}[lmap {layer adjustment} $adjustments {list $layer [format %.2f [expr {max(0.0, $adjustment - 0.05)}]]}]]
  foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  puts "route again with the adjustments $adjustments"
  tee -variable final_route \
    [list global_route -congestion_report_file [report_file route_congestion_repaired.rpt] -verbose]
}

# ANTENNAS
# The kit's LEF has no antenna rules, so the check must come out clean.
set antenna_faults [check_antennas -report_file [report_file route_antennas.rpt]]
if {$antenna_faults > 0} {
  error "$antenna_faults antenna faults after global route"
}

estimate_parasitics -global_routing
report_clock_groups [report_file route_clock_groups.rpt] [clock_groups]
report_stage_timing global_route
report_crossings [report_file route_crossings.rpt]

set channel [open [report_file global_route_summary.rpt] w]
puts $channel "overflow before repair [route_overflow $first_route]"
puts $channel "overflow after repair  [route_overflow $final_route]"
puts $channel "layer adjustments     $adjustments"
puts $channel "design rule faults    $routed_faults on the first routes, [design_rule_faults] after repair"
close $channel
puts [read [open [report_file global_route_summary.rpt]]]

save_stage 11_global_route
