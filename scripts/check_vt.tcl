lassign $argv part_def top_def items_file

# LIMIT
set slvt_limit 28.0

# Standard cells by the placed components of a routed DEF; fillers, taps and
# decaps are not counted, nor are macros (the SRAMs and the partitions).
proc count_cells {def} {
  if {![file exists $def]} {
    error "missing input $def"
  }
  set channel [open $def]
  set declared -1
  while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
      break
    }
  }
  if {$declared < 0} {
    error "$def has no COMPONENTS section"
  }
  set counts [dict create components 0 cells 0 slvt 0 other 0]
  while {[gets $channel line] >= 0} {
    if {[string match {END COMPONENTS*} $line]} {
      break
    }
    if {![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      continue
    }
    dict incr counts components
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
      if {![regexp {^(fakeram7_|fakeregfile_|feq_part$)} $master]} {
        error "$def: component of unknown kind $master"
      }
      dict incr counts other
    } elseif {![regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
      dict incr counts cells
      if {$flavor eq "SL"} {
        dict incr counts slvt
      }
    }
  }
  close $channel
  if {[dict get $counts components] != $declared} {
    error "$def declares $declared components and lists [dict get $counts components]"
  }
  if {![dict get $counts cells]} {
    error "$def holds no standard cell"
  }
  return $counts
}

set part [count_cells $part_def]
set top [count_cells $top_def]
if {[dict get $top other] < 4} {
  error "$top_def holds [dict get $top other] macros, fewer than its four partitions"
}

# SHARES
# Both levels together count each of the four partitions.
set items [open $items_file w]
proc share {name cells slvt} {
  set percent [expr {100.0 * $slvt / $cells}]
  set verdict [expr {$percent <= $::slvt_limit ? "PASS" : "FAIL"}]
  set line [format "%s slvt %s: %d of %d cells, %.1f %% (limit %.0f %%)" $verdict $name $slvt $cells $percent $::slvt_limit]
  puts $::items $line
}
share feq_part [dict get $part cells] [dict get $part slvt]
share feq_top [dict get $top cells] [dict get $top slvt]
share "both levels" [expr {[dict get $top cells] + 4 * [dict get $part cells]}] \
  [expr {[dict get $top slvt] + 4 * [dict get $part slvt]}]
close $items
