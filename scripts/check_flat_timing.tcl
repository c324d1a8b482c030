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

# SCAN ENABLE IN SHIFT
# Where the shift constraints time scan_en (FLAT_SCAN_EN=timed), its worst setup and hold slack into
# the partitions and into the top's own flops are items of their own. Constraints that hold scan_en
# leave no such path, and that fails too.
proc scan_enable_worst {side} {
  set worst [dict create partitions {} top {}]
  set count [dict create partitions 0 top 0]
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $side -sort_by_slack \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set part [expr {[regexp {^u_part\d/} $end] ? "partitions" : "top"}]
    set slack [get_property $path slack]
    dict incr count $part
    if {[dict get $worst $part] eq {} || $slack < [lindex [dict get $worst $part] 0]} {
      dict set worst $part [list $slack $end]
    }
  }
  return [list $worst $count]
}

if {$mode eq "shift" && [info exists ::env(FLAT_SCAN_EN)] && $::env(FLAT_SCAN_EN) eq "timed"} {
  foreach {check side} {setup max hold min} {
    lassign [scan_enable_worst $side] worst count
    set texts {}
    set verdict PASS
    foreach part {partitions top} {
      if {[dict get $worst $part] eq {}} {
        set verdict FAIL
        lappend texts "no path into the $part"
        continue
      }
      lassign [dict get $worst $part] slack end
      if {$slack < 0} {
        set verdict FAIL
      }
      lappend texts [format "%.1f ps into the %s at %s (%d ends)" $slack $part $end [dict get $count $part]]
    }
    item $verdict "scan_en $check $mode $corner: [join $texts {, }]"
  }
  report_checks -from [get_ports scan_en] -path_delay max -group_path_count 3 -digits 1 \
    > $out_dir/${mode}_${corner}_scan_en_setup_paths.rpt
  report_checks -from [get_ports scan_en] -path_delay min -group_path_count 3 -digits 1 \
    > $out_dir/${mode}_${corner}_scan_en_hold_paths.rpt
}

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > $out_dir/${mode}_${corner}_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > $out_dir/${mode}_${corner}_hold_paths.rpt
close $items
