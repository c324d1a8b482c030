# POST-ROUTE ECO
# Sourced by each level's eco.tcl once the routed database, both corners'
# libraries and the constraints are loaded. Timing is read on extracted wires
# at SS for setup and FF for hold. Any violation left is repaired with the
# smallest change: sizing first, then buffers, then only the touched nets are
# routed again. The margins are small, so that only ends that miss, or
# nearly miss, are touched.
set eco_setup_margin 2
set eco_hold_margin 2

source [file join [file dirname [info script]] shift_hold.tcl]

# The kit has one set of extraction rules, so one SPEF serves both corners.
# It is read back, since the timer takes the extracted values from a SPEF.
proc eco_extract {} {
  set_extraction_rules_file $::platform/rcx_patterns.rules
  extract_parasitics
  write_spef $::build_dir/13_eco.spef
  read_spef $::build_dir/13_eco.spef
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
}

# With hold repaired in shift too, its worst hold slack at SS and FF is one more figure.
proc eco_figures {} {
  set figures [dict create \
    setup [worst_slack -max -scene ss] \
    setup_tns [total_negative_slack -max -scene ss] \
    hold [worst_slack -min -scene ff] \
    hold_tns [total_negative_slack -min -scene ff] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
  if {[shift_hold_enabled]} {
    dict set figures shift_hold [shift_hold_slack]
  }
  return $figures
}

proc eco_violated {figures} {
  return [expr {[dict get $figures setup] < 0 || [dict get $figures hold] < 0 \
    || [dict get $figures slew] > 0 || [dict get $figures capacitance] > 0 \
    || [dict get $figures fanout] > 0 \
    || ([dict exists $figures shift_hold] && [dict get $figures shift_hold] < 0)}]
}

proc eco_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc eco_format {figures} {
  set text [format "setup WNS %.1f ps TNS %.1f ps (SS), hold WNS %.1f ps TNS %.1f ps (FF), %d slew, %d capacitance, %d fanout" \
    [dict get $figures setup] [dict get $figures setup_tns] [dict get $figures hold] \
    [dict get $figures hold_tns] [dict get $figures slew] [dict get $figures capacitance] \
    [dict get $figures fanout]]
  if {[dict exists $figures shift_hold]} {
    append text [format ", shift hold WNS %.1f ps (SS and FF)" [dict get $figures shift_hold]]
  }
  return $text
}

# REPAIR
proc eco_repair {} {
  set block [ord::get_db_block]
  set before [eco_masters]

  global_route -start_incremental
  repair_timing -setup -setup_margin $::eco_setup_margin -skip_buffering -skip_gate_cloning \
    -skip_pin_swap -skip_buffer_removal
  if {[worst_slack -max -scene ss] < 0} {
    repair_timing -setup -setup_margin $::eco_setup_margin
  }
  if {[worst_slack -min -scene ff] < 0} {
    repair_timing -hold -hold_margin $::eco_hold_margin
  }
  if {[shift_hold_enabled] && [shift_hold_slack] < 0} {
    repair_shift_hold eco $::eco_hold_margin
  }
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
      + [sta::max_fanout_violation_count] > 0} {
    repair_design
  }

  return [eco_reroute $before]
}

# Cells that the repair neither adds nor resizes are locked while the
# detailed placer makes room, so that only the changed cells move, and the
# wires of every net on a changed cell are taken out for the router. With
# keep_vt_swaps, a cell that only took another threshold voltage counts as
# unchanged, since the kit draws it alike.
proc eco_reroute {before {keep_vt_swaps 0}} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name] || ([dict get $before $name] ne $master
        && !($keep_vt_swaps && [eco_vt_swap [dict get $before $name] $master]))} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc [report_file eco_route_drc.rpt] -verbose 1

  set added {}
  set resized {}
  foreach inst $changed {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lappend resized "$name [dict get $before $name] -> [[$inst getMaster] getName]"
    } else {
      lappend added "$name [[$inst getMaster] getName]"
    }
  }
  set removed {}
  dict for {name master} $before {
    if {[$block findInst $name] eq "NULL"} {
      lappend removed "$name $master"
    }
  }
  return [dict create added $added resized $resized removed $removed nets [dict size $nets]]
}

proc eco_vt_swap {from to} {
  regsub {_ASAP7_75t_(SL|L|R)$} $from {} from_base
  regsub {_ASAP7_75t_(SL|L|R)$} $to {} to_base
  return [expr {$from_base eq $to_base}]
}

# STAGE
proc eco_stage {} {
  eco_extract
  set before [eco_figures]
  set file [report_file eco.rpt]
  set channel [open $file w]
  puts $channel "before  [eco_format $before]"

  if {![eco_violated $before]} {
    puts $channel "result  no change, since nothing is violated on the routed database"
    close $channel
    puts [read [open $file]]
    return
  }

  set changes [eco_repair]
  eco_extract
  set after [eco_figures]
  puts $channel "after   [eco_format $after]"
  puts $channel [format "result  %d resized, %d added, %d removed, %d nets routed again" \
    [llength [dict get $changes resized]] [llength [dict get $changes added]] \
    [llength [dict get $changes removed]] [dict get $changes nets]]
  set channel_drc [open [report_file eco_route_drc.rpt]]
  puts $channel "router violations [regexp -all -line {^violation type:} [read $channel_drc]]"
  close $channel_drc
  foreach kind {resized added removed} {
    foreach line [dict get $changes $kind] {
      puts $channel "$kind $line"
    }
  }
  close $channel
  puts [read [open $file]]
}
