lassign $argv report floorplan_report netlist limit hold_cap items_file
set lef_files [lrange $argv 6 end]

foreach input [concat [list $report $floorplan_report $netlist] $lef_files] {
  if {![file exists $input]} {
    error "missing input $input"
  }
}

# REPORT
# The routed partition's cells over the free rows of its first floorplan, as
# scripts/free_rows.tcl writes them.
set channel [open $report]
set text [read $channel]
close $channel
if {![regexp {^# cells of (\S+), free rows of (\S+) \((\d+) row pieces\)} $text -> cells_source rows_source pieces]} {
  error "$report has no title line"
}
if {$rows_source ne $floorplan_report} {
  error "$report takes its free rows from $rows_source, not from $floorplan_report"
}
set figures {}
foreach {key pattern} {
  core        {\ncore +([\d.]+) um2}
  macros      {\nmacros \((\d+)\) +([\d.]+) um2}
  blocked     {\nhalos, keep-outs, short rows +([\d.]+) um2}
  free        {\nfree rows +([\d.]+) um2}
  cells       {\ncells without spares +([\d.]+) um2}
  spares      {\nspare cells +([\d.]+) um2}
  taps        {\ntaps and end cells +([\d.]+) um2}
  density     {\nfree-row density with spares +([\d.]+) %}
  density_bare {\nfree-row density without spares +([\d.]+) %}
  utilization {\nutilization with spares +([\d.]+) %}
  utilization_bare {\nutilization without spares +([\d.]+) %}
} {
  set found [regexp -inline $pattern $text]
  if {![llength $found]} {
    error "$report has no line for $key"
  }
  dict set figures $key [lindex $found end]
  if {$key eq "macros"} {
    dict set figures macro_count [lindex $found 1]
  }
}

# HOLD BUFFERS
# The flow names its hold buffers hold<N>. Above the cap, the surplus is taken
# off at the buffers' mean size, which gives the density of a partition that
# meets the cap.
set sizes {}
foreach lef $lef_files {
  set channel [open $lef]
  set master ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
      continue
    }
    if {$master ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
      dict set sizes $master [expr {$width * $height}]
      set master ""
    }
  }
  close $channel
}

set channel [open $netlist]
set hold_count 0
set hold_area 0.0
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*(\S+)\s+hold\d+\s*\(} $line -> master]} {
    continue
  }
  if {![dict exists $sizes $master]} {
    error "hold buffer master $master is in none of the LEF files"
  }
  incr hold_count
  set hold_area [expr {$hold_area + [dict get $sizes $master]}]
}
close $channel

set surplus [expr {max(0, $hold_count - $hold_cap)}]
set surplus_area [expr {$hold_count ? $surplus * $hold_area / $hold_count : 0.0}]
set filled [expr {[dict get $figures cells] + [dict get $figures spares] + [dict get $figures taps]}]
set capped [expr {100.0 * ($filled - $surplus_area) / [dict get $figures free]}]

# The report's own figure, from the same areas, must agree to its last digit.
if {abs(100.0 * $filled / [dict get $figures free] - [dict get $figures density]) > 0.06} {
  error "$report gives a density of [dict get $figures density] %, its areas give [format %.2f [expr {100.0 * $filled / [dict get $figures free]}]] %"
}

# ITEMS
set lines {}
lappend lines [format "NOTE free rows feq_part: %.1f um2 of a %.1f um2 core, less %d macros (%.1f um2) and %.1f um2 of halos, keep-outs and short rows, in %d row pieces of %s" \
  [dict get $figures free] [dict get $figures core] [dict get $figures macro_count] [dict get $figures macros] \
  [dict get $figures blocked] $pieces $floorplan_report]
lappend lines [format "NOTE density feq_part: %.1f %% of the free rows with spares, %.1f %% without, cells of %s" \
  [dict get $figures density] [dict get $figures density_bare] $cells_source]
lappend lines [format "NOTE utilization feq_part: %.1f %% of the core with spares, %.1f %% without" \
  [dict get $figures utilization] [dict get $figures utilization_bare]]
set verdict [expr {$capped <= $limit ? "PASS" : "FAIL"}]
lappend lines [format "%s density with the hold-buffer cap feq_part: %.1f %% of the free rows, limit %.1f %% (%d hold buffers, cap %d, %.1f um2 taken off)" \
  $verdict $capped $limit $hold_count $hold_cap $surplus_area]

set channel [open $items_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
