source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl

load_stage 9_detail_place
read_liberty $::env(FLOW_PART_LIB)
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
estimate_parasitics -placement

# TIMING AT THE SLOW CORNER
# Clocks are still ideal, so hold is not judged here. The partitions are
# timed by their placed view.
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 1 \
  > [report_file placed_paths.rpt]
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > [report_file placed_ends.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file placed_drv.rpt]
tee -quiet -variable setup_log \
  {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set channel [open [report_file placed_constrained.rpt] w]
puts $channel $setup_log
close $channel
set unconstrained 0
set setup_warnings 0
foreach line [split $setup_log \n] {
  if {[regexp {unconstrained endpoints?\.} $line] && [regexp {(\d+) unconstrained} $line -> count]} {
    incr unconstrained $count
  } elseif {[regexp {^Warning} $line]} {
    incr setup_warnings
  }
}
set wns [worst_slack -max]
set tns [total_negative_slack -max]

# CONSTRAINTS THAT MATCH NOTHING
# The constraints are read once more, and every warning of the timer marks a
# line that does nothing.
tee -quiet -variable sdc_log [list read_sdc $sdc_file]
set sdc_warnings 0
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING STA-|Warning:} $line]} {
    incr sdc_warnings
  }
}

# PARTITION CROSSINGS
# The top keeps 45% of each crossing: the arrival at a partition's input
# pin, and from a partition's output pin the wire and the setup of the top's
# register.
set clk_period [get_property [get_clocks clk] period]
set top_share [format %.0f [expr {0.45 * $clk_period}]]
set crossing_limit [expr {$clk_period - 25.0}]
set worst_in {0.0 none}
set worst_out {0.0 none}
foreach pin [get_pins -of_objects [get_cells u_part*]] {
  set name [get_full_name $pin]
  if {[regexp {/(clk|scan_\w+(\[\d+\])?)$} $name]} {
    continue
  }
  set paths [find_timing_paths -through $pin -path_delay max]
  if {$paths eq {}} {
    continue
  }
  set path [lindex $paths 0]
  set arrival {}
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq $name} {
      set arrival [get_property $point arrival]
    }
  }
  if {$arrival eq {}} {
    continue
  }
  if {[get_property $pin direction] eq "input"} {
    if {$arrival > [lindex $worst_in 0]} {
      set worst_in [list $arrival $name]
    }
  } else {
    set share [expr {$crossing_limit - $arrival - [get_property $path slack]}]
    if {$share > [lindex $worst_out 0]} {
      set worst_out [list $share $name]
    }
  }
}

# SUPPLY PINS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}

# COLUMN
# The column runs the full height between the west and east partitions.
set column_x1 [[[$block findInst u_part0] getBBox] xMax]
set column_x2 [[[$block findInst u_part3] getBBox] xMin]
set die [$block getDieArea]
set column_area [expr {double($column_x2 - $column_x1) * [$die dy] / $dbu / $dbu}]

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc in_column {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  return [expr {$x >= $::column_x1 && $x <= $::column_x2}]
}

# CELLS AND UTILIZATION
set counts [dict create cells 0 flops 0 buffers 0 taps 0 macros 0 slvt 0 column 0 outside 0]
set areas [dict create cells 0.0 taps 0.0 srams 0.0 column_cells 0.0 column_taps 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [area_of $inst]
  if {[$master isBlock]} {
    dict incr counts macros
    if {$name ne "feq_part"} {
      dict set areas srams [expr {[dict get $areas srams] + $area}]
    }
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts taps
    dict set areas taps [expr {[dict get $areas taps] + $area}]
    if {[in_column $inst]} {
      dict set areas column_taps [expr {[dict get $areas column_taps] + $area}]
    }
  } else {
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[in_column $inst]} {
      dict incr counts column
      dict set areas column_cells [expr {[dict get $areas column_cells] + $area}]
    } else {
      dict incr counts outside
    }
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
set column_used [expr {[dict get $areas column_cells] + [dict get $areas column_taps] + [dict get $areas srams]}]
set column_free [expr {$column_area - [dict get $areas srams]}]
set estimate 15000

# SCAN CHAINS
set chains {}
set channel [open [report_file scan_chains.rpt]]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain \d+ +\S+ +\d+ flops} $line]} {
    lappend chains [regsub {\s+first.*} $line {}]
  }
}
close $channel

set report [open [report_file placed_summary.rpt] w]
puts $report [format "cells            %d of the top's own (estimate %d), flops %d, buffers %d" \
  [dict get $counts cells] $estimate [dict get $counts flops] [dict get $counts buffers]]
puts $report [format "cells            %d in the column, %d in the channels" [dict get $counts column] \
  [dict get $counts outside]]
puts $report [format "cell area        %.1f um2, %.1f um2 in the column" [dict get $areas cells] \
  [dict get $areas column_cells]]
puts $report [format "taps             %d, %.1f um2" [dict get $counts taps] [dict get $areas taps]]
puts $report [format "macros           %d (4 partitions, %d SRAMs of %.1f um2)" [dict get $counts macros] \
  [expr {[dict get $counts macros] - 4}] [dict get $areas srams]]
puts $report [format "column           %.3f um wide, %.1f um2" [expr {double($column_x2 - $column_x1) / $dbu}] \
  $column_area]
puts $report [format "column use       %.1f %% with SRAMs and taps, %.1f %% of the area beside the SRAMs" \
  [expr {100.0 * $column_used / $column_area}] \
  [expr {100.0 * ([dict get $areas column_cells] + [dict get $areas column_taps]) / $column_free}]]
puts $report [format "SLVT share       %.1f %%" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $report [format "setup WNS (SS)   %.1f ps" $wns]
puts $report [format "setup TNS (SS)   %.1f ps" $tns]
puts $report [format "crossings        top share at most %.1f ps in (%s), %.1f ps out (%s), of $top_share ps" \
  {*}$worst_in {*}$worst_out]
puts $report "unconstrained    $unconstrained endpoints, $setup_warnings other warnings of check_setup"
puts $report "constraints      $sdc_warnings warnings while reading"
puts $report "unconnected      $unconnected supply pins"
puts $report "routing overflow $overflow"
puts $report "routing crowding $tightest"
foreach line $chains {
  puts $report "scan             $line"
}
close $report
puts [read [open [report_file placed_summary.rpt]]]
record_runtime placed_report
