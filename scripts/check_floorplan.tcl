# INPUTS
set level    $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/$level/config.tcl

# LIMITS
# Utilization is held to the partition's target within 4 points. Routing may
# use M1 to M6 in a partition and M1 to M7 at the top, whose supply reaches M9.
set utilization_band 0.04
set orientations {R0 MY}
set channel_limit 12.0
if {$level eq "feq_part"} {
  set top_signal 6
  set top_supply 6
} else {
  set top_signal 7
  set top_supply 9
}

# DESIGN
if {[string match *.def $database]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_128x64.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
  if {$level eq "feq_top"} {
    read_lef $::env(FLOW_PART_LEF)
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set failures 0
proc verdict {name problems detail} {
  if {[llength $problems]} {
    incr ::failures
    puts "FAIL $name: [llength $problems] found, such as [join [lrange $problems 0 4] {; }]"
  } else {
    puts "PASS $name: $detail"
  }
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc layer_level {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![string match {FILLER*} [[$inst getMaster] getName]] && ![string match {DECAP*} [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}

# UTILIZATION
# Cells, taps and macros over the core, as sign-off counts it.
set used 0.0
foreach inst [concat $macros $cells] {
  set box [$inst getBBox]
  set used [expr {$used + double([$box dx]) * [$box dy]}]
}
set core [$block getCoreArea]
set utilization [expr {$used / (double([$core dx]) * [$core dy])}]
if {$level eq "feq_part"} {
  set problems {}
  if {abs($utilization - $target_utilization) > $utilization_band} {
    lappend problems [format "%.1f %% against %.0f %% +- %.0f" [expr {100 * $utilization}] \
      [expr {100 * $target_utilization}] [expr {100 * $utilization_band}]]
  }
  verdict utilization $problems [format "%.1f %% (target %.0f %%)" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
} else {
  puts [format "NOTE utilization: %.1f %%" [expr {100 * $utilization}]]
}

# MACRO ORIENTATION
set problems {}
foreach inst $macros {
  if {[$inst getOrient] ni $orientations} {
    lappend problems "[$inst getName] at [$inst getOrient]"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend problems "[$inst getName] is [$inst getPlacementStatus]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "[$inst getName] leaves the die"
  }
}
if {$level eq "feq_top"} {
  foreach {name orientation} {u_part0 R0 u_part1 R0 u_part2 MY u_part3 MY} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name is missing"
    } elseif {[$inst getOrient] ne $orientation} {
      lappend problems "$name at [$inst getOrient], not $orientation"
    }
  }
}
verdict orientation $problems "[llength $macros] macros, all inside the die, fixed, at R0 or MY"

# HALOS
# No row and no legal cell may come nearer a macro than the flow's halo. Cells
# that stand off the rows (after global placement) are left to detailed
# placement, which keeps them in the rows.
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set floating 0
set legal {}
foreach cell $cells {
  if {![$cell isPlaced]} {
    continue
  }
  set area [$cell getBBox]
  if {([$area yMin] - [$core yMin]) % $row_height || ([$area xMin] - [$core xMin]) % $site_width} {
    incr floating
  } else {
    lappend legal $cell
  }
}
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo_x + 1}]
  set y1 [expr {[$box yMin] - $halo_y + 1}]
  set x2 [expr {[$box xMax] + $halo_x - 1}]
  set y2 [expr {[$box yMax] + $halo_y - 1}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x2 && [$area xMax] > $x1 && [$area yMin] < $y2 && [$area yMax] > $y1} {
      lappend problems "row [$row getName] within the halo of [$inst getName]"
    }
  }
  foreach cell $legal {
    set area [$cell getBBox]
    if {[$area xMin] < $x2 && [$area xMax] > $x1 && [$area yMin] < $y2 && [$area yMax] > $y1} {
      lappend problems "[$cell getName] within the halo of [$inst getName]"
    }
  }
}
if {$floating} {
  puts "NOTE halos: $floating cells stand off the rows and are not judged"
}
verdict halos $problems [format "rows and cells keep %.2f x %.2f um from every macro" $macro_halo_x $macro_halo_y]

# PIN SIDES
proc pin_box {bterm} {
  set found {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set found [list $box [[$box getTechLayer] getName]]
    }
  }
  return $found
}

proc edge_of {box} {
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

if {$level eq "feq_top"} {
  foreach name {u_part0 u_part1 u_part3} {
    set part_box($name) [[$block findInst $name] getBBox]
  }
  set mouth_low  [$part_box(u_part0) yMax]
  set mouth_high [$part_box(u_part1) yMin]
  set foot_low   [$part_box(u_part0) xMax]
  set foot_high  [$part_box(u_part3) xMin]
  set south_high [$part_box(u_part0) yMin]
  # name pattern, edge, low and high end of the stretch along that edge
  set sides [list \
    {in_*}    west  $mouth_low $mouth_high \
    {out_*}   east  $mouth_low $mouth_high \
    {apb_*}   south $foot_low  $foot_high \
    {rst_n}   south $foot_low  $foot_high \
    {scan_*}  south $foot_low  $foot_high \
    {clk}     west  0          $south_high]
} else {
  set sides [list {*} east [$die yMin] [$die yMax]]
}

set problems {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lassign [pin_box $bterm] box layer
  if {$box eq ""} {
    lappend problems "$name is not placed"
    continue
  }
  incr pins
  if {[layer_level $layer] > $top_signal} {
    lappend problems "$name on $layer"
  }
  set matched 0
  foreach {pattern edge low high} $sides {
    if {![string match $pattern $name]} {
      continue
    }
    set matched 1
    set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    if {[edge_of $box] ne $edge || $along < $low || $along > $high} {
      lappend problems "$name at ([um [$box xMin]], [um [$box yMin]]) is off the $edge stretch [um $low] to [um $high]"
    }
    break
  }
  if {!$matched} {
    lappend problems "$name has no side"
  }
}
verdict pins $problems "$pins signal pins on their sides"

# SUPPLY PINS
set problems {}
set supply_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr supply_pins
      set layer [[$box getTechLayer] getName]
      if {[layer_level $layer] != $top_supply} {
        lappend problems "[$bterm getName] pin on $layer at ([um [$box xMin]], [um [$box yMin]])"
      }
    }
  }
}
if {!$supply_pins} {
  lappend problems "no supply pins"
}
verdict supply_pins $problems "$supply_pins supply pins, all on M$top_supply"

# ROUTING LAYERS
# The flow's settings, and what the database holds of them.
set problems {}
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  set highest [lindex [split $range -] end]
  if {[layer_level $highest] > $top_signal} {
    lappend problems "the flow's $kind layers $range"
  }
}
if {[$block getMaxRoutingLayer] > $top_signal} {
  lappend problems "the database routes to level [$block getMaxRoutingLayer]"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getRoutingLevel] > $top_supply} {
          lappend problems "[$net getName] on [[$sbox getTechLayer] getName]"
          break
        }
      }
    }
  } elseif {[llength [$net getSWires]]} {
    lappend problems "signal net [$net getName] has special wires"
  }
}
verdict layers $problems "signals up to M$top_signal ($signal_layers), supply up to M$top_supply"

# CHANNELS
if {$level eq "feq_top"} {
  set problems {}
  set parts [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
    [lmap inst $macros {expr {[[$inst getMaster] getName] eq "feq_part" ? $inst : [continue]}}]]
  set widths {}
  foreach side {west east} {
    set column [lmap inst $parts {expr {[edge_of [$inst getBBox]] eq $side ? $inst : [continue]}}]
    set bottom [$die yMin]
    foreach inst $column {
      lappend widths [expr {[[$inst getBBox] yMin] - $bottom}]
      set bottom [[$inst getBBox] yMax]
    }
    lappend widths [expr {[$die yMax] - $bottom}]
  }
  foreach width $widths {
    if {$width > $channel_limit * $dbu} {
      lappend problems "a channel of [um $width] um"
    }
  }
  if {[llength $parts] != 4} {
    lappend problems "[llength $parts] partitions"
  }
  verdict channels $problems "widest [um [tcl::mathfunc::max {*}$widths]] um of $channel_limit"
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI pins, buffers and
# inverters, and the partitions' own chains, to the scan_out port of the same
# index. Every flop must lie on one.
proc signal_iterms {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  return $found
}

proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential] && ![$master isBlock]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set flops_on_chains {}
set problems {}
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  incr chains
  set net [$bterm getNet]
  set flops 0
  set blocks 0
  set end ""
  set steps 0
  while {$net ne "NULL" && $end eq "" && [incr steps] < 100000} {
    foreach out [$net getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$out getName] -> end]} {
        break
      }
    }
    if {$end ne ""} {
      break
    }
    set next NULL
    foreach iterm [signal_iterms $net] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        incr flops
        dict set flops_on_chains [$inst getName] 1
        set next [output_net $inst]
        break
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> inner]} {
        set next [[$inst findITerm "scan_out\[$inner\]"] getNet]
        incr blocks
        break
      } elseif {[is_repeater [$inst getMaster]]} {
        set next [output_net $inst]
      }
    }
    set net $next
  }
  if {$end eq ""} {
    lappend problems "scan_in\[$index\] reaches no scan_out after $flops flops"
  } elseif {$end != $index} {
    lappend problems "scan_in\[$index\] ends at scan_out\[$end\]"
  } elseif {$flops + $blocks == 0} {
    lappend problems "chain $index holds no flop"
  }
}
if {!$chains} {
  lappend problems "no scan_in ports"
}
set off_chain {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match ICG* [$master getName]] && ![dict exists $flops_on_chains [$inst getName]]} {
    lappend off_chain "[$inst getName] ([$master getName])"
  }
}
if {[llength $off_chain]} {
  lappend problems "[llength $off_chain] flops on no chain, such as [lindex $off_chain 0]"
}
verdict scan $problems "$chains chains through [dict size $flops_on_chains] flops"

# RESULT
if {$failures} {
  error "floorplan check: $failures failed"
}
puts "floorplan check: all passed"
