# INPUTS
# FREE_DB is a partition's database at any stage from its macros on, read with
# the level's settings (FLOW_SETTINGS); FREE_OUT gets the report.
set database $::env(FREE_DB)
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/feq_part/config.tcl
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_of {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# FREE ROWS
# The rows as the taps stage cut them about the macros and their halos, with
# pieces too short for a tap dropped, less the placement blockages (the pin
# keep-outs). FREE_ROWS_REPORT may name this script's report of the
# floorplan, whose rows and keep-outs then count, where FREE_DB is a later
# stage whose keep-outs are gone.
proc merged_length {spans} {
  set total 0
  set reach -1
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {$x1 <= $reach} {
      continue
    }
    incr total [expr {$x1 - max($x0, $reach)}]
    set reach $x1
  }
  return $total
}

proc free_row_area {block} {
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set free 0.0
  set pieces 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spans {}
    foreach blockage $blockages {
      lassign $blockage x0 y0 x1 y1
      if {$y0 < [$box yMax] && [$box yMin] < $y1 && $x0 < [$box xMax] && [$box xMin] < $x1} {
        lappend spans [list [expr {max($x0, [$box xMin])}] [expr {min($x1, [$box xMax])}]]
      }
    }
    set free [expr {$free + double([$box dx] - [merged_length $spans]) * [$box dy]}]
    incr pieces
  }
  return [list $free $pieces]
}

set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set taps_placed 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    incr taps_placed
  }
}
if {!$taps_placed} {
  error "$database has no taps, so its rows are not cut about the macros yet"
}
set rows_source $database
lassign [free_row_area $block] free_dbu pieces
set free_area [expr {$free_dbu / $dbu / $dbu}]
if {[info exists ::env(FREE_ROWS_REPORT)] && $::env(FREE_ROWS_REPORT) ne ""} {
  set rows_source $::env(FREE_ROWS_REPORT)
  set text [read [open $rows_source]]
  if {![regexp {\nfree rows +([\d.]+) um2} $text -> free_area] || ![regexp {\(([\d]+) row pieces\)} $text -> pieces]} {
    error "$rows_source gives no free rows"
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]

# AREAS
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set blocked_area [expr {$core_area - $free_area}]
set macro_area 0.0
set cell_area 0.0
set spare_area 0.0
set tap_area 0.0
set filler_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + [area_of $master]}]
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    set filler_area [expr {$filler_area + [area_of $master]}]
  } elseif {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + [area_of $master]}]
  } else {
    set cell_area [expr {$cell_area + [area_of $master]}]
  }
}

set report [open $::env(FREE_OUT) w]
puts $report "# cells of $database, free rows of $rows_source ($pieces row pieces)"
puts $report [format "core                              %9.1f um2" $core_area]
puts $report [format "macros (%d)                        %9.1f um2" [llength $macros] $macro_area]
puts $report [format "halos, keep-outs, short rows      %9.1f um2" [expr {$blocked_area - $macro_area}]]
puts $report [format "free rows                         %9.1f um2" $free_area]
puts $report [format "cells without spares              %9.1f um2" $cell_area]
puts $report [format "spare cells                       %9.1f um2" $spare_area]
puts $report [format "taps and end cells                 %9.1f um2" $tap_area]
foreach {label cells} [list "with spares" [expr {$cell_area + $spare_area + $tap_area}] \
    "without spares" [expr {$cell_area + $tap_area}]] {
  puts $report [format "free-row density %-16s %9.1f %%" $label [expr {100.0 * $cells / $free_area}]]
  puts $report [format "utilization %-21s %9.1f %%" $label [expr {100.0 * ($cells + $macro_area) / $core_area}]]
}
close $report
puts [read [open $::env(FREE_OUT)]]
