# POWER RECOVERY
# Run on the routed database before the post-route repair, in builds with
# FLOW_RECOVER=power. Cells off the clock network whose setup slack stays at
# or above recover_setup_target take a slower threshold voltage first. Cells
# whose slack stays at or above recover_size_target then take a smaller size
# of the same threshold voltage, which moves their pins, so their nets are
# routed again. Every change is timed at once, on its own paths and its
# drivers' paths, and taken back if a slack falls under its target, a hold
# slack under recover_hold_floor or a slew on its nets over
# recover_slew_cap. Closure rounds then take back the changes on any path
# under recover_final_target. Spares, clock gates, flops and ties keep their
# cells, and port and hold buffers their sizes.

proc recover_enabled {} {
  return [expr {[info exists ::env(FLOW_RECOVER)] && $::env(FLOW_RECOVER) eq "power"}]
}

proc recover_candidates {sizing} {
  set skip {^(ICG|TAP|FILL|DECAP|TIE)}
  if {$sizing} {
    set skip {^(ICG|TAP|FILL|DECAP|TIE|DFF|SDF|DHL|DLL|ASYNC)}
  }
  set candidates {}
  foreach inst [get_cells *] {
    set db_inst [sta::sta_to_db_inst $inst]
    set master [[$db_inst getMaster] getName]
    if {[$db_inst isDoNotTouch] || [regexp $skip $master]} {
      continue
    }
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base tag]} {
      continue
    }
    set on_clock 0
    foreach iterm [$db_inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    if {!$on_clock} {
      lappend candidates [list [recover_slack $inst output] $inst $base $tag]
    }
  }
  return [lsort -real -decreasing -index 0 $candidates]
}

# Worst setup slack at the cell's output pins, or at the output pins that
# drive its inputs.
proc recover_slack {inst side {property slack_max}} {
  if {$side eq "output"} {
    set pins [get_pins -quiet -of_objects $inst -filter "direction == output"]
  } else {
    set pins {}
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      lappend pins {*}[get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    }
  }
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst slew on the nets that the cell drives, at the driver and the loads
proc recover_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    foreach net_pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      set slew [get_property $net_pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc recover_try {inst cell original target} {
  set hold_floor [expr {min($::recover_hold_floor, [recover_slack $inst input slack_min],
    [recover_slack $inst output slack_min])}]
  set slew_cap [expr {max($::recover_slew_cap, [recover_slew $inst])}]
  replace_cell $inst $cell
  if {[recover_slack $inst output] >= $target && [recover_slack $inst input] >= $target
      && [recover_slack $inst input slack_min] >= $hold_floor
      && [recover_slack $inst output slack_min] >= $hold_floor
      && [recover_slew $inst] <= $slew_cap} {
    return 1
  }
  replace_cell $inst $original
  return 0
}

# THRESHOLD VOLTAGE
# The kit draws a cell alike at every threshold voltage, so these swaps keep
# the wires as they are.
proc recover_vt {target} {
  set swaps [dict create]
  foreach candidate [recover_candidates 0] {
    lassign $candidate slack inst base tag
    if {$slack < $target} {
      break
    }
    if {$tag eq "R"} {
      continue
    }
    set original [lindex [get_lib_cells */${base}_ASAP7_75t_$tag] 0]
    foreach slower [expr {$tag eq "SL" ? {R L} : {R}}] {
      set cell [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_$slower] 0]
      if {$cell ne "" && [recover_try $inst $cell $original $target]} {
        dict incr swaps "$tag -> $slower"
        break
      }
    }
  }
  return $swaps
}

# SIZE
# Smaller cells of the same function and threshold voltage, smallest first,
# leaving out the sizes that the layout does not use.
proc recover_smaller {inst} {
  set current [lindex [get_lib_cells */[get_property $inst ref_name]] 0]
  if {![regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_(SL|L|R)$} [get_property $current name] -> prefix tag]} {
    return {}
  }
  set area [get_property $current area]
  set options [dict create]
  foreach cell [get_lib_cells -quiet */${prefix}x*_ASAP7_75t_$tag] {
    set name [get_property $cell name]
    if {[string match *x1p* $name] || [string match *xp* $name] || ![sta::equiv_cells $current $cell]} {
      continue
    }
    if {[get_property $cell area] < $area} {
      dict set options $name [list [get_property $cell area] $cell]
    }
  }
  return [lmap option [lsort -real -index 0 [dict values $options]] {lindex $option 1}]
}

# A smaller driver is kept only where its net has a few loads and its slews
# stay under the cap, since the top's long nets broke slew limits in a trial.
proc recover_size {target max_fanout} {
  set resized 0
  foreach candidate [recover_candidates 1] {
    lassign $candidate slack inst
    if {$slack < $target} {
      break
    }
    if {[regexp {^(input|output|hold)[0-9]+$} [get_full_name $inst]]} {
      continue
    }
    set loads 0
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      incr loads [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]]
    }
    if {$loads > $max_fanout} {
      continue
    }
    set original [lindex [get_lib_cells */[get_property $inst ref_name]] 0]
    foreach cell [recover_smaller $inst] {
      if {[recover_try $inst $cell $original $target]} {
        incr resized
        break
      }
    }
  }
  return $resized
}

# SLEW
# The layout tool's limit repair also buffers long nets that break no limit
# (1,156 buffers for 17 slew faults on a routed top), so a net over the slew
# limit gets a stronger driver of the same function and threshold voltage
# instead, the smallest that brings its pins under the limit.
proc recover_net_slew {driver} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc recover_larger {inst} {
  set current [lindex [get_lib_cells */[get_property $inst ref_name]] 0]
  if {![regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_(SL|L|R)$} [get_property $current name] -> prefix tag]} {
    return {}
  }
  set area [get_property $current area]
  set options [dict create]
  foreach cell [get_lib_cells -quiet */${prefix}x*_ASAP7_75t_$tag] {
    set name [get_property $cell name]
    if {[string match *x1p* $name] || [string match *xp* $name] || ![sta::equiv_cells $current $cell]} {
      continue
    }
    if {[get_property $cell area] > $area} {
      dict set options $name [list [get_property $cell area] $cell]
    }
  }
  return [lmap option [lsort -real -index 0 [dict values $options]] {lindex $option 1}]
}

proc recover_fix_slews {} {
  set fixed {}
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL"} {
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1 || [recover_net_slew $drivers] <= $::recover_slew_limit} {
      continue
    }
    set inst [get_cells -quiet -of_objects $drivers]
    if {[llength $inst] != 1 || [[sta::sta_to_db_inst $inst] isDoNotTouch]} {
      continue
    }
    set original [lindex [get_lib_cells */[get_property $inst ref_name]] 0]
    set done 0
    foreach cell [recover_larger $inst] {
      replace_cell $inst $cell
      if {[recover_net_slew $drivers] <= $::recover_slew_limit} {
        set done 1
        break
      }
    }
    if {$done} {
      lappend fixed [get_full_name $inst]
    } else {
      replace_cell $inst $original
    }
  }
  return $fixed
}

# CLOSURE
# The cells are timed one at a time, so swaps along one path can add up, and
# routing the resized cells' nets again moves their neighbours too. Each round
# takes back every changed cell on a path under recover_final_target.
proc recover_take_back {masters} {
  set ends [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $::recover_final_target]
  set back [dict create]
  foreach end $ends {
    foreach point [get_property $end points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $inst] != 1} {
        continue
      }
      set name [get_full_name $inst]
      if {[dict exists $masters $name] && [dict get $masters $name] ne [get_property $inst ref_name]} {
        dict set back $name [dict get $masters $name]
      }
    }
  }
  return $back
}

proc recover_close {masters} {
  set rounds {}
  for {set round 1} {$round <= 4} {incr round} {
    eco_extract
    set back [recover_take_back $masters]
    if {[dict size $back] == 0} {
      break
    }
    set moved 0
    dict for {name master} $back {
      if {![eco_vt_swap [get_property [get_cells $name] ref_name] $master]} {
        set moved 1
      }
    }
    set before [eco_masters]
    if {$moved} {
      global_route -start_incremental
    }
    dict for {name master} $back {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    }
    if {$moved} {
      eco_reroute $before 1
    }
    lappend rounds [dict size $back]
  }
  return $rounds
}

# STAGE
proc recover_stage {} {
  eco_extract
  set before [eco_figures]
  set masters [eco_masters]
  set file [report_file recover.rpt]
  set channel [open $file w]
  puts $channel [format "target  setup slack %s ps at SS for Vt, %s ps for size, hold slack %s ps at FF" \
    $::recover_setup_target $::recover_size_target $::recover_hold_floor]
  puts $channel "before  [eco_format $before]"

  # The swaps come before the incremental route starts, since the router
  # would take every net on a swapped cell for a changed one and route it again.
  set swaps [recover_vt $::recover_setup_target]
  global_route -start_incremental
  set resized [recover_size $::recover_size_target $::recover_size_fanout]
  set stronger [recover_fix_slews]
  set changes [eco_reroute $masters 1]
  # Closure leaves the stronger drivers as they are.
  foreach name $stronger {
    dict set masters $name [get_property [get_cells $name] ref_name]
  }
  set rounds [recover_close $masters]

  eco_extract
  puts $channel "after   [eco_format [eco_figures]]"
  dict for {swap count} $swaps {
    puts $channel "vt      $swap $count"
  }
  puts $channel [format "size    %d smaller, %d stronger for slew, %d nets routed again" \
    $resized [llength $stronger] [dict get $changes nets]]
  puts $channel "closure cells taken back by round: [expr {[llength $rounds] ? [join $rounds {, }] : {none}}]"
  close $channel
  puts [read [open $file]]
}
