source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../common/reports.tcl

set ::clock_tree_built 1
load_stage 14_fill {ss ff}
set mode $::env(FLOW_MODE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves every corner
# and mode; the functional run writes it.
if {$mode eq "func"} {
  set_extraction_rules_file $platform/rcx_patterns.rules
  extract_parasitics
  write_spef $build_dir/14_fill.spef
}
read_spef $build_dir/14_fill.spef

# The port budgets follow the mean clock arrival on the extracted wires.
read_sdc $sdc_file
set_propagated_clock [all_clocks]

report_clock_tree [report_file final_${mode}_clock_tree.rpt]
report_stage_timing final_$mode
if {$mode ne "func"} {
  record_runtime final_report_$mode
  exit
}

# CELLS AND UTILIZATION
# Cells count without taps and fillers; utilization is cells, taps and macros
# over the core.
set counts [dict create cells 0 flops 0 buffers 0 tree 0 hold 0 slvt 0 taps 0 fillers 0 macros 0]
set areas [dict create cells 0.0 taps 0.0 macros 0.0 fillers 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match TAPCELL* $name]} {
    set kind taps
  } elseif {[string match FILLER* $name]} {
    set kind fillers
  } else {
    set kind cells
    if {[string match SDFH* $name]} {
      dict incr counts flops
    }
    if {[string match BUF* $name]} {
      dict incr counts buffers
    }
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      dict incr counts tree
    }
    if {[string match hold* [$inst getName]]} {
      dict incr counts hold
    }
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts slvt
    }
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set filled [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas fillers]}]

# ROUTING
set wire_length 0.0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    set wire_length [expr {$wire_length + double([[$net getWire] getLength]) / $dbu}]
  }
}
proc first_line {file pattern} {
  if {![file exists $file]} {
    return "not written"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[regexp -line "^$pattern\\s+(.*)$" $text -> value]} {
    return [string trim $value]
  }
  return "not read"
}

set report [open [report_file final_summary.rpt] w]
puts $report [format "core               %.3f x %.3f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $report [format "cells              %d (flops %d, buffers %d, of which tree %d and hold %d)" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts buffers] [dict get $counts tree] \
  [dict get $counts hold]]
puts $report [format "cell area          %.1f um2" [dict get $areas cells]]
puts $report [format "taps               %d, %.1f um2" [dict get $counts taps] [dict get $areas taps]]
puts $report [format "macros             %d, %.1f um2" [dict get $counts macros] [dict get $areas macros]]
puts $report [format "fillers            %d, %.1f um2" [dict get $counts fillers] [dict get $areas fillers]]
puts $report [format "utilization        %.1f %%" [expr {100.0 * $used / $core_area}]]
puts $report [format "rows filled        %.2f %%" [expr {100.0 * $filled / $row_area}]]
puts $report [format "SLVT share         %.1f %%" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $report [format "signal wire        %.0f um" $wire_length]
puts $report "route overflow     [first_line [report_file global_route_summary.rpt] {overflow after repair}]"
puts $report "router violations  [first_line [report_file detail_route_summary.rpt] {router violations}]"
puts $report "post-route ECO     [first_line [report_file eco.rpt] result]"
puts $report "antenna faults     [check_antennas -report_file [report_file final_antennas.rpt]]"
close $report
puts [read [open [report_file final_summary.rpt]]]
record_runtime final_report_$mode
