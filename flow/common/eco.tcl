# POST-ROUTE ECO
# Sourced by each level's eco.tcl once the routed database, both corners'
# libraries and the constraints are loaded. Timing is read on extracted wires
# at SS for setup and FF for hold. Any violation left is repaired with the
# smallest change: sizing first, then buffers, then only the touched nets are
# routed again. The margins are small, so that only ends that miss, or
# nearly miss, are touched.
set eco_setup_margin 2
set eco_hold_margin 2

# Design rules in shift. The functional constraints hold scan_en at 0, so
# they give its tree no slew, and no repair before this stage sees it. Where
# FLOW_SHIFT_SDC names the shift constraints, their design-rule violations
# join the figures and are repaired here, with a margin on the slew limit
# for the nets that the router then lays again.
set eco_shift_slew_margin 5
# A level's settings may set eco_shift_repair_nets to "violating": the
# repair may then buffer only the nets that break a rule in shift, with every
# other net held for it. Otherwise ("all") it may buffer any net, and where
# the tops' nets run into or over the partitions it also sharpens their
# edges, which took 1,052 buffers on the compact top for 38 pins of the
# scan_en tree.
if {![info exists eco_shift_repair_nets]} {
  set eco_shift_repair_nets all
}

# Input ports. A level's settings may give eco_port_buffer_um: an input port
# whose farthest load stands more than that from its pin (Manhattan, in um)
# then gets its first cell next to the pin, so that the port carries one
# cell's pin and a short wire, which the level's timing view models closely.
# A port that drives one buffer has that buffer moved, which adds no stage
# to the port's paths; any other port gets a new buffer. The clock ports and
# scan_en, whose tree starts at its pin, are left alone. Unset or 0, nothing
# is checked.
if {![info exists eco_port_buffer_um]} {
  set eco_port_buffer_um 0
}
set eco_moved {}
set eco_port_buffer_cell BUFx2_ASAP7_75t_R

# Input budgets. A level's settings may give eco_input_guard and
# eco_input_floor, in ps: the paths from the inputs are then also timed with
# every input's maximum delay raised by the guard, and where they read under
# the floor so, they are repaired to it. The other paths keep the stage's
# margin. Unset or 0, nothing is checked.
if {![info exists eco_input_guard]} {
  set eco_input_guard 0
}
if {![info exists eco_input_floor]} {
  set eco_input_floor 0
}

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
    dict set figures shift_drv [shift_drv_count]
  }
  if {$::eco_port_buffer_um > 0} {
    dict set figures far_ports [llength [eco_far_ports]]
  }
  if {$::eco_input_guard > 0} {
    dict set figures input_setup [eco_guarded_input_slack]
  }
  return $figures
}

# The functional constraints, with each maximum input delay raised by the
# guard: set_input_delay is wrapped while they are read.
proc read_guarded_constraints {} {
  rename ::set_input_delay ::eco_set_input_delay
  proc ::set_input_delay {args} {
    set delay_at [expr {[llength $args] - 2}]
    set delay [lindex $args $delay_at]
    if {"-max" in $args} {
      ::eco_set_input_delay {*}[lreplace $args $delay_at $delay_at [expr {$delay + $::eco_input_guard}]]
    } elseif {"-min" in $args} {
      ::eco_set_input_delay {*}$args
    } else {
      ::eco_set_input_delay -min {*}$args
      ::eco_set_input_delay -max {*}[lreplace $args $delay_at $delay_at [expr {$delay + $::eco_input_guard}]]
    }
  }
  set code [catch {read_functional_constraints} message]
  rename ::set_input_delay {}
  rename ::eco_set_input_delay ::set_input_delay
  if {$code} {
    error $message
  }
}

# Worst setup slack at SS of the paths from the inputs, under the guard
proc eco_guarded_input_slack {} {
  read_guarded_constraints
  set slack [worst_input_slack]
  read_functional_constraints
  return $slack
}

proc worst_input_slack {} {
  set paths [find_timing_paths -from [all_inputs] -path_delay max -sort_by_slack -group_path_count 1 \
    -endpoint_path_count 1 -scene ss]
  if {[llength $paths] == 0} {
    error "no timed path from the inputs"
  }
  return [get_property [lindex $paths 0] slack]
}

# Slew, capacitance and fanout violations under the shift constraints
proc shift_drv_count {} {
  read_shift_constraints
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  read_functional_constraints
  return $count
}

# The nets of the pins that break a slew, capacitance or fanout limit under
# the constraints now read, by name
proc drv_violating_nets {} {
  set file [report_file drv_violators.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set channel [open $file]
  set nets {}
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] == 0} {
      close $channel
      error "a violating pin that is not found: $name"
    }
    foreach net [get_nets -quiet -of_objects $pin] {
      dict set nets [get_full_name $net] 1
    }
  }
  close $channel
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  if {$count > 0 && [dict size $nets] == 0} {
    error "$count design-rule violations, but no violating pin read from $file"
  }
  return [dict keys $nets]
}

# repair_design on the violating nets alone: every other signal net is held
# (do not touch) while it runs, and released after.
proc repair_violating_nets {args} {
  set block [ord::get_db_block]
  set violating [drv_violating_nets]
  set held {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND} || [$net getName] in $violating} {
      continue
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  set code [catch {repair_design {*}$args} message]
  foreach net $held {
    $net setDoNotTouch 0
  }
  if {$code} {
    error $message
  }
}

# Input ports whose farthest load stands over eco_port_buffer_um from the
# pin, as {name net x y} with the pin's centre in database units
proc eco_far_ports {} {
  set block [ord::get_db_block]
  set limit [expr {round($::eco_port_buffer_um * [$block getDbUnitsPerMicron])}]
  set far {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
        || [$bterm getName] eq "scan_en"} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set farthest 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found load_x load_y
      if {$found} {
        set farthest [expr {max($farthest, abs($load_x - $x) + abs($load_y - $y))}]
      }
    }
    if {$farthest > $limit} {
      lappend far [list [$bterm getName] [$net getName] $x $y]
    }
  }
  return $far
}

# The first cell of each such port at the core's edge in front of its pin;
# the detailed placer then legalises it.
proc eco_port_buffers {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  foreach port [eco_far_ports] {
    lassign $port name net_name x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2 * $micron)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 2 * $micron)}]
    set iterms [[$block findNet $net_name] getITerms]
    set first [expr {[llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : "NULL"}]
    if {$first ne "NULL" && [regexp {^BUF} [[$first getMaster] getName]] && ![$first isDoNotTouch]} {
      $first setLocation $x $y
      $first setPlacementStatus PLACED
      lappend ::eco_moved [$first getName]
    } else {
      insert_buffer -net $net_name -buffer_cell $::eco_port_buffer_cell -buffer_name port_buffer_$name \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    }
  }
}

proc eco_violated {figures} {
  return [expr {[dict get $figures setup] < 0 || [dict get $figures hold] < 0 \
    || [dict get $figures slew] > 0 || [dict get $figures capacitance] > 0 \
    || [dict get $figures fanout] > 0 \
    || ([dict exists $figures shift_hold] && [dict get $figures shift_hold] < 0)
    || ([dict exists $figures shift_drv] && [dict get $figures shift_drv] > 0)
    || ([dict exists $figures far_ports] && [dict get $figures far_ports] > 0)
    || ([dict exists $figures input_setup] && [dict get $figures input_setup] < $::eco_input_floor)}]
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
  if {[dict exists $figures shift_drv]} {
    append text [format ", %d design-rule violations in shift" [dict get $figures shift_drv]]
  }
  if {[dict exists $figures input_setup]} {
    append text [format ", input setup WNS %.1f ps with %s ps of guard (SS, floor %s ps)" \
      [dict get $figures input_setup] $::eco_input_guard $::eco_input_floor]
  }
  if {[dict exists $figures far_ports]} {
    append text [format ", %d input ports with a load over %s um from the pin" [dict get $figures far_ports] \
      $::eco_port_buffer_um]
  }
  return $text
}

# REPAIR
proc eco_repair {} {
  set block [ord::get_db_block]
  set before [eco_masters]

  global_route -start_incremental
  if {$::eco_port_buffer_um > 0} {
    eco_port_buffers
  }
  if {[shift_hold_enabled] && [shift_drv_count] > 0} {
    read_shift_constraints
    if {$::eco_shift_repair_nets eq "violating"} {
      repair_violating_nets -slew_margin $::eco_shift_slew_margin
    } elseif {$::eco_shift_repair_nets eq "all"} {
      repair_design -slew_margin $::eco_shift_slew_margin
    } else {
      error "eco_shift_repair_nets is $::eco_shift_repair_nets, not all or violating"
    }
    read_functional_constraints
  }
  repair_timing -setup -setup_margin $::eco_setup_margin -skip_buffering -skip_gate_cloning \
    -skip_pin_swap -skip_buffer_removal
  if {[worst_slack -max -scene ss] < 0} {
    repair_timing -setup -setup_margin $::eco_setup_margin
  }
  if {$::eco_input_guard > 0} {
    read_guarded_constraints
    if {[worst_input_slack] < $::eco_input_floor} {
      repair_timing -setup -setup_margin $::eco_input_floor -skip_buffering -skip_gate_cloning \
        -skip_pin_swap -skip_buffer_removal
    }
    if {[worst_input_slack] < $::eco_input_floor} {
      repair_timing -setup -setup_margin $::eco_input_floor
    }
    read_functional_constraints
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

  # A cell that only took another threshold voltage keeps its wires: the kit
  # draws the flavours alike, and routing its nets again would move wires
  # that the sizing had read as they stood.
  return [eco_reroute $before 1]
}

# Cells that the repair neither adds nor resizes are locked while the
# detailed placer makes room, so that only the changed cells move, and the
# wires of every net on a changed cell are taken out for the router. With
# keep_vt_swaps, a cell that only took another threshold voltage counts as
# unchanged, since the kit draws it alike.
proc eco_reroute {before {keep_vt_swaps 0}} {
  set block [ord::get_db_block]
  set changed {}
  set swapped {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name] || $name in $::eco_moved || ([dict get $before $name] ne $master
        && !($keep_vt_swaps && [eco_vt_swap [dict get $before $name] $master]))} {
      lappend changed $inst
      continue
    }
    if {[dict get $before $name] ne $master} {
      lappend swapped "$name [dict get $before $name] -> $master"
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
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
  set moved {}
  foreach inst $changed {
    set name [$inst getName]
    if {$name in $::eco_moved} {
      lappend moved "$name [[$inst getMaster] getName]"
    } elseif {[dict exists $before $name]} {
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
  return [dict create added $added resized $resized swapped $swapped removed $removed moved $moved \
    nets [dict size $nets]]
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
  puts $channel [format "result  %d resized, %d swapped in threshold voltage alone (wires kept), %d added, %d removed, %d nets routed again" \
    [llength [dict get $changes resized]] [llength [dict get $changes swapped]] [llength [dict get $changes added]] \
    [llength [dict get $changes removed]] [dict get $changes nets]]
  if {[llength [dict get $changes moved]]} {
    puts $channel [format "moved   %d cells to input pins" [llength [dict get $changes moved]]]
  }
  set channel_drc [open [report_file eco_route_drc.rpt]]
  puts $channel "router violations [regexp -all -line {^violation type:} [read $channel_drc]]"
  close $channel_drc
  foreach kind {resized swapped added removed moved} {
    foreach line [dict get $changes $kind] {
      puts $channel "$kind $line"
    }
  }
  close $channel
  puts [read [open $file]]
}
