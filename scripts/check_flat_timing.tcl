# LEVELS' OWN FIGURES
# Each level's routed report of the mode, one line a corner.
proc level_figures {file corner} {
  if {![file exists $file]} {
    error "missing input $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set number {(-?[\d.]+)}
  if {![regexp -line "^$corner\\s+setup WNS\\s+$number ps\\s+TNS\\s+$number ps\\s+hold WNS\\s+$number ps\\s+TNS\\s+$number ps" \
      $text -> setup setup_total hold hold_total]} {
    error "no $corner line in $file"
  }
  return [dict create setup $setup setup_total $setup_total hold $hold hold_total $hold_total]
}

set levels [dict create \
  partition [level_figures $::env(FLAT_PART_REPORTS)/final_$::env(FLAT_MODE)_timing.rpt $::env(FLAT_CORNER)] \
  top       [level_figures $::env(FLAT_TOP_REPORTS)/final_$::env(FLAT_MODE)_timing.rpt $::env(FLAT_CORNER)]]

source [file join [file dirname [info script]] flat_session.tcl]

# FLAT SLACK
proc worst_endpoint {side} {
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return "no path"
  }
  return [get_full_name [get_property [lindex $ends 0] endpoint]]
}

set flat [dict create \
  setup [worst_slack -max] setup_total [total_negative_slack -max] \
  hold  [worst_slack -min] hold_total  [total_negative_slack -min]]
set ends [dict create setup [worst_endpoint max] hold [worst_endpoint min]]

foreach check {setup hold} {
  set worst_level [tcl::mathfunc::min [dict get $levels partition $check] [dict get $levels top $check]]
  set slack [dict get $flat $check]
  set total [dict get $flat ${check}_total]
  set verdict [expr {$slack >= 0 && $total >= 0 ? "PASS" : "FAIL"}]
  set difference [expr {round(10.0 * ($slack - $worst_level)) / 10.0}]
  item $verdict [format "%s %s %s: WNS %.1f ps, TNS %.1f ps at %s; partition %.1f ps, top %.1f ps, flat %+.1f ps from the worse level" \
    $check $mode $corner $slack $total [dict get $ends $check] [dict get $levels partition $check] \
    [dict get $levels top $check] $difference]
}

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > $out_dir/${mode}_${corner}_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > $out_dir/${mode}_${corner}_hold_paths.rpt
close $items
