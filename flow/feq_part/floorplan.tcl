source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl

read_libraries
read_physical
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $sdc_file

# OUTLINE
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SIZE CHECK
# The outline is fixed for the top's floorplan; this reports the width that
# would give the target utilization at the present netlist, taps included.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set taps_per_row [expr {ceil($core_width / 25.0) + 2}]
set tap_total [expr {$core_rows * $taps_per_row * $tap_area}]
set used [expr {$cell_area + $macro_area + $tap_total}]
set core_area [expr {$core_width * $core_height}]
set fit_sites [expr {int(ceil($used / $target_utilization / $core_height / $site_width))}]

set report [open [report_file outline.rpt] w]
puts $report [format "core            %.3f x %.3f um (%d rows, %d sites)" $core_width $core_height $core_rows $core_sites]
puts $report [format "cells           %.1f um2" $cell_area]
puts $report [format "macros          %.1f um2" $macro_area]
puts $report [format "taps (estimate) %.1f um2" $tap_total]
puts $report [format "utilization     %.1f %%" [expr {100.0 * $used / $core_area}]]
puts $report [format "width for %.0f %%  %.3f um (%d sites) at height %.3f um" \
  [expr {100 * $target_utilization}] [expr {$fit_sites * $site_width}] $fit_sites $core_height]
close $report
puts [read [open [report_file outline.rpt]]]

save_stage 1_floorplan
