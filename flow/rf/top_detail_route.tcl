source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../feq_top/config.tcl
source [file dirname [info script]]/../common/reports.tcl
source [file dirname [info script]]/../feq_top/levels.tcl

set ::clock_tree_built 1
load_stage 11_global_route {ss ff}
read_partition_views
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# PIN ACCESS
# A register file's signal pins end 0.024 um from its M4 supply bars, and its
# M4 obstruction starts only 0.1 um in. Reached from M5 above, a pin's via
# landing runs into the bar: the first top's router left 1,076 violations,
# all at the east stacks' pins, where the reorder's output logic lies north
# and the router came down on M5. For the detailed route alone, M5 is blocked
# over each pin column, so that every pin is reached along M4 from the
# channel. Left in place, the blockage counts as a block that the nets over
# it must cross with sharp edges, and the repairs buffered 4,900 nets for it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set pin_column [expr {round(0.1 * $dbu)}]
set beyond [expr {round(0.048 * $dbu)}]
set pin_blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] - $pin_column}]
    set x1 [expr {[$box xMax] + $beyond}]
  } else {
    set x0 [expr {[$box xMin] - $beyond}]
    set x1 [expr {[$box xMin] + $pin_column}]
  }
  lappend pin_blockages [odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]]
}
puts "[llength $pin_blockages] register-file pin columns blocked on M5"

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc [report_file route_drc.rpt] -verbose 1
foreach obstruction $pin_blockages {
  odb::dbObstruction_destroy $obstruction
}

# The router's report holds the violations left at its end.
set channel [open [report_file route_drc.rpt]]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel

save_stage 12_detail_route

# TIMING ON EXTRACTED WIRES
# Extraction comes after the checkpoint, since it drops the router's patches.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $build_dir/12_detail_route.spef
read_spef $build_dir/12_detail_route.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_clock_groups [report_file route_clock_groups_extracted.rpt] [clock_groups]
report_stage_timing detail_route

set channel [open [report_file detail_route_summary.rpt] w]
puts $channel "router violations $violations"
close $channel
if {$violations > 0} {
  puts "detailed route left $violations violations, listed in [report_file route_drc.rpt]"
}
