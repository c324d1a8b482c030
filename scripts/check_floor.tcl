# SETUP FLOOR OF EACH LEVEL
# Each compact level keeps a floor of setup slack at SS in the functional
# mode (FLOOR_PS) on three figures: its own flow's routed report, sign-off's
# figure (setup_slack_func_SS_ns of the level's report.json) and, in the flat
# timing of the whole die, the paths that end in that level (in a partition
# instance, or in the top's own flops, SRAMs and ports). A missing report or
# figure fails.
set floor $::env(FLOOR_PS)
# FLOOR_LEVELS limits the check to some levels (partition, top), as a level's
# own sign-off run needs before the other level's report exists.
set levels [expr {[info exists ::env(FLOOR_LEVELS)] && $::env(FLOOR_LEVELS) ne "" ? $::env(FLOOR_LEVELS) : {partition top}}]
foreach level $levels {
  if {$level ni {partition top}} {
    error "FLOOR_LEVELS names '$level', partition or top expected"
  }
}
set ::env(FLAT_MODE) func
set ::env(FLAT_CORNER) ss

proc flow_figure {file} {
  if {![file exists $file]} {
    error "missing input $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^ss\s+setup WNS\s+(-?[\d.]+) ps} $text -> slack]} {
    error "no ss line in $file"
  }
  return $slack
}

proc signoff_figure {file} {
  if {![file exists $file]} {
    return {}
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {"setup_slack_func_SS_ns":\s*(-?[\d.eE+-]+)} $text -> slack]} {
    error "no setup_slack_func_SS_ns in $file"
  }
  return [expr {1000.0 * $slack}]
}

set flow [dict create partition [flow_figure $::env(FLOOR_PART_REPORT)] top [flow_figure $::env(FLOOR_TOP_REPORT)]]
set signoff [dict create]
foreach level $levels {
  dict set signoff $level [signoff_figure $::env([expr {$level eq "partition" ? "FLOOR_PART_SIGNOFF" : "FLOOR_TOP_SIGNOFF"}])]
}

source [file join [file dirname [info script]] flat_session.tcl]

# FLAT PATHS BY THE LEVEL THEY END IN
# Every endpoint under the floor plus 50 ps is looked at; a level with none
# there keeps at least that much.
set window [expr {$floor + 50.0}]
set worst [dict create partition {} top {}]
set where [dict create partition {} top {}]
foreach path [find_timing_paths -path_delay max -slack_max $window -sort_by_slack -group_path_count 1000000 \
    -endpoint_path_count 1] {
  set end [get_full_name [get_property $path endpoint]]
  set level [expr {[regexp {^u_part\d/} $end] ? "partition" : "top"}]
  if {[dict get $worst $level] eq {}} {
    dict set worst $level [get_property $path slack]
    dict set where $level $end
  }
}

foreach level $levels {
  set figure [dict get $flow $level]
  item [expr {$figure >= $floor ? "PASS" : "FAIL"}] [format "floor %s flow: setup %.1f ps at SS (floor %.0f ps)" \
    $level $figure $floor]
  set figure [dict get $signoff $level]
  if {$figure eq {}} {
    item FAIL [format "floor %s sign-off: no report at %s" $level \
      [expr {$level eq "partition" ? $::env(FLOOR_PART_SIGNOFF) : $::env(FLOOR_TOP_SIGNOFF)}]]
  } else {
    item [expr {$figure >= $floor ? "PASS" : "FAIL"}] [format "floor %s sign-off: setup %.1f ps at SS (floor %.0f ps)" \
      $level $figure $floor]
  }
  set figure [dict get $worst $level]
  if {$figure eq {}} {
    item PASS [format "floor %s flat: no path ends in it under %.0f ps (floor %.0f ps)" $level [expr {$floor + 50}] $floor]
  } else {
    item [expr {$figure >= $floor ? "PASS" : "FAIL"}] [format "floor %s flat: setup %.1f ps at SS at %s (floor %.0f ps)" \
      $level $figure [dict get $where $level] $floor]
  }
}
close $items
