source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl

load_stage 9_detail_place
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONGESTION
# A global route on the placed cells shows where the routing will crowd; it
# is not kept.
set congestion_file [report_file placed_congestion.rpt]
# tee runs its command as a list, without substitution.
tee -quiet -variable route_log \
  [list global_route -allow_congestion -verbose -congestion_report_file $congestion_file]
set channel [open [report_file placed_route.rpt] w]
puts $channel $route_log
close $channel
set overflow "not read"
if {[regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+%)\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log \
      -> usage horizontal vertical total]} {
  set overflow "$total (horizontal $horizontal, vertical $vertical), usage $usage"
}
set tightest "not read"
regexp -line {Tightest area.*} $route_log tightest

# TIMING AT THE SLOW CORNER
# Clocks are still ideal, so hold is not judged here.
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 \
  > [report_file placed_paths.rpt]
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > [report_file placed_ends.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file placed_drv.rpt]
set wns [worst_slack -max]
set tns [total_negative_slack -max]

# CELLS AND UTILIZATION
set counts [dict create cells 0 flops 0 buffers 0 taps 0 macros 0 slvt 0]
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts taps
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } else {
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[string match SDFH* $name]} {
      dict incr counts flops
    }
    if {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    }
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts slvt
    }
  }
}
set core_area [expr {$core_width * $core_height}]
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]

set report [open [report_file placed_summary.rpt] w]
puts $report [format "core             %.3f x %.3f um" $core_width $core_height]
puts $report [format "cells            %d (flops %d, buffers %d)" [dict get $counts cells] \
  [dict get $counts flops] [dict get $counts buffers]]
puts $report [format "cell area        %.1f um2" [dict get $areas cells]]
puts $report [format "taps             %d, %.1f um2" [dict get $counts taps] [dict get $areas taps]]
puts $report [format "macros           %d, %.1f um2" [dict get $counts macros] [dict get $areas macros]]
puts $report [format "utilization      %.1f %%" [expr {100.0 * $used / $core_area}]]
puts $report [format "SLVT share       %.1f %%" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $report [format "setup WNS (SS)   %.1f ps" $wns]
puts $report [format "setup TNS (SS)   %.1f ps" $tns]
puts $report "routing overflow $overflow"
puts $report "routing crowding $tightest"
close $report
puts [read [open [report_file placed_summary.rpt]]]
record_runtime placed_report
