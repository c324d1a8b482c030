source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl

read_libraries
read_liberty $::env(FLOW_PART_LIB)
read_physical
read_lef $::env(FLOW_PART_LEF)
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $sdc_file

# PARTITION OUTLINE
set part_master [[ord::get_db] findMaster feq_part]
if {$part_master eq "NULL"} {
  error "the partition's LEF holds no feq_part"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set part_width  [expr {double([$part_master getWidth]) / $dbu}]
set part_height [expr {double([$part_master getHeight]) / $dbu}]

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# DIE
# From the south: the clock channel, the lower partitions, the west and east
# channels (the widest that keeps the upper row on the grid, at most 12 um),
# the upper partitions and a margin. From the west: a partition, the column
# and a partition.
set lower_y $south_channel
set upper_y [snap_down [expr {$lower_y + $part_height + $channel_max}] $y_grid]
set channel [expr {$upper_y - $lower_y - $part_height}]
set die_height [expr {$upper_y + $part_height + $north_margin}]
set column_x $part_width
set east_x [expr {ceil(($column_x + $column_width) / $x_grid - 1e-6) * $x_grid}]
set die_width [expr {$east_x + $part_width}]

if {$channel < 9.0} {
  error [format "the west and east channels would be %.2f um, too narrow for the stream" $channel]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set report [open [report_file outline.rpt] w]
puts $report [format "die             %.3f x %.3f um" $die_width $die_height]
puts $report [format "partition       %.3f x %.3f um (from its LEF)" $part_width $part_height]
puts $report [format "south channel   %.3f um" $lower_y]
puts $report [format "west/east       %.3f um" $channel]
puts $report [format "column          %.3f um at x %.3f" [expr {$east_x - $column_x}] $column_x]
close $report
puts [read [open [report_file outline.rpt]]]

save_stage 1_floorplan
