source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../common/reports.tcl
source [file dirname [info script]]/levels.tcl
set eco $::env(ECO_NAME)

# PATCHED LAYOUT AT GLOBAL ROUTE
# The patched database before any wire of the change is drawn. Every net is
# routed globally, the held ones as well, so that all wires are estimated
# alike, and the paths through the patch's spares are read at both corners.
# With ECO_TIMING_ROUTED the routed database is read instead, with its
# extracted parasitics, for the same table after the change.
set ::clock_tree_built 1
set routed [expr {[info exists ::env(ECO_TIMING_ROUTED)] && $::env(ECO_TIMING_ROUTED) eq "1"}]
load_stage [expr {$routed ? "14_fill" : "12_${eco}_patch"}] {ss ff}
read_partition_views
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$routed} {
  read_spef $build_dir/14_fill.spef
  set stage_text "on the routed database, extracted"
  set report_name ${eco}_routed_timing.rpt
  set paths_name ${eco}_routed_paths.rpt
} else {
  set_wire_rc -clock -layers {M5 M6 M7}
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} {M2 0.20 M3 0.10 M4 0.20 M5 0.15 M6 0.10 M7 0.0} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route
  estimate_parasitics -global_routing
  set stage_text "at global route, before the detailed route of the change"
  set report_name ${eco}_patch_timing.rpt
  set paths_name ${eco}_patch_paths.rpt
}

# PATCH CELLS
# The used spares, by instance, from the mapping's report.
set cells {}
set channel [open [report_file ${eco}_spares.rpt]]
foreach line [split [read $channel] \n] {
  if {[regexp {^(spare_\S+)\s+\S+\s+(\S+)\s+(\S+)} $line -> instance function label]} {
    lappend cells [list $instance $function $label]
  }
}
close $channel
if {$cells eq {}} {
  error "no used spare in [report_file ${eco}_spares.rpt]"
}

# WORST PATHS THROUGH EACH CELL
set out [open [report_file $report_name] w]
puts $out "paths through the patch $stage_text"
puts $out [format "%-22s %-12s %-18s %12s %12s" instance function "patch cell" "setup ss" "hold ff"]
set worst_setup {}
set worst_hold {}
foreach cell $cells {
  lassign $cell instance function label
  set output [expr {[string match flop* $function] ? "$instance/QN" : "$instance/Y"}]
  set figures {}
  foreach {side scene} {max ss min ff} {
    set paths [find_timing_paths -through [get_pins $output] -path_delay $side -scene $scene -group_path_count 1]
    if {$paths eq {}} {
      set slack "no path"
    } else {
      set slack [format "%.1f ps" [get_property [lindex $paths 0] slack]]
      if {$side eq "max" && ($worst_setup eq {} || [get_property [lindex $paths 0] slack] < [lindex $worst_setup 0])} {
        set worst_setup [list [get_property [lindex $paths 0] slack] $output]
      }
      if {$side eq "min" && ($worst_hold eq {} || [get_property [lindex $paths 0] slack] < [lindex $worst_hold 0])} {
        set worst_hold [list [get_property [lindex $paths 0] slack] $output]
      }
    }
    lappend figures $slack
  }
  puts $out [format "%-22s %-12s %-18s %12s %12s" $instance $function $label {*}$figures]
}
puts $out [format "worst setup through the patch %.1f ps (%s), worst hold %.1f ps (%s)" \
  [lindex $worst_setup 0] [lindex $worst_setup 1] [lindex $worst_hold 0] [lindex $worst_hold 1]]
close $out

with_output_to_variable text {
  report_checks -through [get_pins [lindex $worst_setup 1]] -path_delay max -scene ss -fields {slew cap fanout} -digits 1
  report_checks -through [get_pins [lindex $worst_hold 1]] -path_delay min -scene ff -fields {slew cap fanout} -digits 1
}
set out [open [report_file $paths_name] w]
puts $out $text
close $out
puts [read [open [report_file $report_name]]]
