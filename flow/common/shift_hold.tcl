# HOLD IN SHIFT
# Where FLOW_SHIFT_SDC names the shift constraints (release 1.4, in which they time scan_en), every
# stage that repairs hold repairs it in shift too, after the functional repair. The functional
# constraints hold scan_en at 0, so they never time its wire into the SE pins and clock gates.
proc shift_hold_enabled {} {
  return [expr {[info exists ::env(FLOW_SHIFT_SDC)] && $::env(FLOW_SHIFT_SDC) ne ""}]
}

# The shift constraints are read over the functional ones. They set every clock, port delay and
# exception that those set, so only the case analysis on scan_en has to be taken off first.
proc read_shift_constraints {} {
  unset_case_analysis [get_ports scan_en]
  read_sdc $::env(FLOW_SHIFT_SDC)
  set_propagated_clock [all_clocks]
}

proc read_functional_constraints {} {
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
}

proc worst_hold {} {
  return [expr {min([worst_slack -min -scene ss], [worst_slack -min -scene ff])}]
}

proc shift_hold_slack {} {
  read_shift_constraints
  set slack [worst_hold]
  read_functional_constraints
  return $slack
}

# Only ends that miss the margin are padded. The paths that both modes share were padded by the
# functional repair, and at the shift period setup would no longer hold that padding back.
proc repair_shift_hold {stage margin} {
  if {![shift_hold_enabled]} {
    return
  }
  set setup_before [worst_slack -max -scene ss]
  read_shift_constraints
  set hold_before [worst_hold]
  repair_timing -hold -hold_margin $margin -hold_missed_only
  set hold_after [worst_hold]
  read_functional_constraints
  set setup_after [worst_slack -max -scene ss]

  set channel [open [report_file ${stage}_shift_hold.rpt] w]
  puts $channel [format "shift hold WNS     %8.1f ps before, %8.1f ps after (worst of SS and FF, margin %s ps)" \
    $hold_before $hold_after $margin]
  puts $channel [format "func setup WNS     %8.1f ps before, %8.1f ps after (SS)" $setup_before $setup_after]
  close $channel
  puts [read [open [report_file ${stage}_shift_hold.rpt]]]

  # A pad on a scan input can load a functional net. Where that costs a failing path more than a
  # picosecond, the stage stops, since a later setup repair could take the pad out again.
  if {$setup_after < 0 && $setup_after < $setup_before - 1.0} {
    error [format "the shift hold repair took functional setup from %.1f ps to %.1f ps" $setup_before $setup_after]
  }
}
