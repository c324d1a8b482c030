# INPUTS
# A level's database from its pdn stage on, with the level's settings
# (FLOW_SETTINGS) for the halos, the pin keep-out and the tie count.
set level    $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set expected $::env(CHECK_COUNT)
set label    [expr {[info exists ::env(CHECK_LABEL)] && $::env(CHECK_LABEL) ne "" ? $::env(CHECK_LABEL) : $level}]
set flow_dir [file join [file dirname [info script]] .. flow]

if {![file exists $database]} {
  error "missing input $database"
}
source $flow_dir/$level/config.tcl
foreach setting {macro_halo_x macro_halo_y mask_ties} {
  if {![info exists $setting]} {
    error "the settings of $level give no $setting"
  }
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set items [open $::env(CHECK_ITEMS) w]
proc item {verdict text} {
  puts "$verdict $text"
  puts $::items "$verdict $text"
  flush $::items
}

# A level whose settings give no pin keep-out has none beyond its halos and
# end cells.
if {![info exists pin_keepout]} {
  set pin_keepout 0.0
  item NOTE "keep-out $label: the settings give no pin keep-out, so only the halos are judged"
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc bare {name} {
  return [string map {\\ {}} $name]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc first_few {problems} {
  if {[llength $problems] <= 3} {
    return [join $problems {; }]
  }
  return "[join [lrange $problems 0 2] {; }]; and [expr {[llength $problems] - 3}] more"
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# MACROS
# The partitions at the top are blocks as well, and count only as obstacles.
set macros {}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend blocks $inst
  if {[$master getName] ne "feq_part"} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set register_files [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? $inst : [continue]}}]
set others [lmap inst $macros {expr {[[$inst getMaster] getName] ne "fakeregfile_128x64" ? "[bare [$inst getName]] ([[$inst getMaster] getName])" : [continue]}}]
if {[llength $register_files] == $expected && ![llength $others]} {
  item PASS "count $label: [llength $register_files] register files of $expected, no other macro"
} else {
  set text "count $label: [llength $register_files] register files of $expected"
  if {[llength $others]} {
    append text ", and [llength $others] other macros, such as [lindex $others 0]"
  }
  item FAIL $text
}

# HALOS AND KEEP-OUT STRIPS
# The strip is pin_keepout wide and stands beyond the halo, rounded out to
# the site grid, and the end cell of each row, along the edge that holds the
# macro's signal pins.
set rows [$block getRows]
if {![llength $rows]} {
  error "$database has no rows"
}
set site [[[lindex $rows 0] getSite] getWidth]
set end_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
if {$end_master eq "NULL"} {
  error "no end cell master TAPCELL_ASAP7_75t_L"
}
set end_width [$end_master getWidth]
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set strip_width [expr {round($pin_keepout * $dbu)}]

proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      dict set sides west 1
    } elseif {[$pin xMax] == [$box xMax]} {
      dict set sides east 1
    } else {
      dict set sides inside 1
    }
  }
  return [dict keys $sides]
}

set halo_boxes {}
foreach inst $blocks {
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  dict set halo_boxes $inst [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
}

set strips {}
foreach inst $macros {
  set name [bare [$inst getName]]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  set problems {}
  if {$master ne "fakeregfile_128x64"} {
    lappend problems "a $master, not a register file"
  }
  if {$orient ni {R0 MY}} {
    lappend problems "at $orient"
  }
  set side [pin_side $inst]
  if {$side eq "east"} {
    set from [expr {[$core xMin] + int(ceil(double($x1 + $halo_x - [$core xMin]) / $site)) * $site + $end_width}]
    set strip [list $from $y0 [expr {$from + $strip_width}] $y1]
    set room [expr {[$core xMax] - $x1}]
  } elseif {$side eq "west"} {
    set to [expr {[$core xMin] + int(floor(double($x0 - $halo_x - [$core xMin]) / $site)) * $site - $end_width}]
    set strip [list [expr {$to - $strip_width}] $y0 $to $y1]
    set room [expr {$x0 - [$core xMin]}]
  } else {
    lappend problems "signal pins on the [join $side { and }] of its box"
    item FAIL "placement $label $name: [first_few $problems]"
    continue
  }
  dict set strips $inst $strip
  lassign $strip strip_x0 strip_y0 strip_x1 strip_y1
  if {$strip_x0 < [$core xMin] || $strip_x1 > [$core xMax]} {
    lappend problems "its keep-out strip leaves the core"
  }
  foreach other $blocks {
    if {$other ne $inst && [overlaps $strip [dict get $halo_boxes $other]]} {
      lappend problems "its keep-out strip meets [bare [$other getName]] or its halo"
    }
  }
  set nearest [expr {$x0 - [$core xMin] <= [$core xMax] - $x1 ? "west" : "east"}]
  set facing [expr {$side eq $nearest ? "toward" : "away from"}]
  set strip_text [expr {$strip_width ? "keep-out [um $strip_x0] to [um $strip_x1] um" : "no keep-out beyond the halo"}]
  set text [format "%s at %s, pins %s %s the nearest core edge, %s, %s um from the pin edge to the core's %s edge" \
    $master $orient $side $facing $strip_text [um $room] $side]
  if {[llength $problems]} {
    item FAIL "placement $label $name: [first_few $problems] ($text)"
  } else {
    item PASS "placement $label $name: $text"
  }
}

# CELLS IN HALOS AND STRIPS
# Fillers may stand in a strip, since the fill stage removes the keep-outs
# once the wires are in.
set in_halo {}
set in_strip {}
set fillers_in_strip {}
foreach cell [$block getInsts] {
  set master [$cell getMaster]
  if {[$master isBlock] || ![$cell isPlaced]} {
    continue
  }
  set box [corners [$cell getBBox]]
  set filler [regexp {^(FILLER|DECAP)} [$master getName]]
  foreach inst $macros {
    if {[overlaps $box [dict get $halo_boxes $inst]]} {
      dict lappend in_halo $inst [$cell getName]
    }
    if {[dict exists $strips $inst] && [overlaps $box [dict get $strips $inst]]} {
      if {$filler} {
        dict lappend fillers_in_strip $inst [$cell getName]
      } else {
        dict lappend in_strip $inst [$cell getName]
      }
    }
  }
}
foreach inst $macros {
  if {![dict exists $strips $inst]} {
    continue
  }
  set name [bare [$inst getName]]
  set halo_cells [expr {[dict exists $in_halo $inst] ? [dict get $in_halo $inst] : {}}]
  set strip_cells [expr {[dict exists $in_strip $inst] ? [dict get $in_strip $inst] : {}}]
  set fillers [expr {[dict exists $fillers_in_strip $inst] ? [llength [dict get $fillers_in_strip $inst]] : 0}]
  set text [format "%d cells in the halo" [llength $halo_cells]]
  if {$strip_width} {
    append text [format ", %d cells and %d fillers in the keep-out strip" [llength $strip_cells] $fillers]
  }
  if {[llength $halo_cells] || [llength $strip_cells]} {
    set first [bare [lindex [concat $halo_cells $strip_cells] 0]]
    item FAIL "keep-out $label $name: $text, such as $first"
  } else {
    item PASS "keep-out $label $name: $text"
  }
}

# WRITE MASK TIES
set tie_macros {}
set tie_pins {}
set mask_problems {}
foreach inst $register_files {
  set pins 0
  foreach iterm [$inst getITerms] {
    if {![regexp {^wmask_in\[\d+\]$} [[$iterm getMTerm] getName]]} {
      continue
    }
    incr pins
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match TIEHI* [[[$driver getInst] getMaster] getName]]} {
      dict lappend mask_problems $inst "[[$iterm getMTerm] getName] is not held by a tie-high cell"
      continue
    }
    set tie [$driver getInst]
    dict set tie_macros $tie $inst 1
    dict incr tie_pins $tie
  }
  if {$pins != 64} {
    dict lappend mask_problems $inst "$pins mask pins, 64 expected"
  }
}

foreach inst $register_files {
  set name [bare [$inst getName]]
  set problems [expr {[dict exists $mask_problems $inst] ? [dict get $mask_problems $inst] : {}}]
  set ties [lmap tie [dict keys $tie_macros] {expr {[dict exists [dict get $tie_macros $tie] $inst] ? $tie : [continue]}}]
  set ties [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ties]
  if {[llength $ties] > $mask_ties} {
    lappend problems "[llength $ties] tie cells, at most $mask_ties"
  }
  set counts {}
  foreach tie $ties {
    set tie_name [bare [$tie getName]]
    lappend counts [dict get $tie_pins $tie]
    if {[dict get $tie_pins $tie] < 2} {
      lappend problems "$tie_name holds a single mask pin"
    }
    if {[dict size [dict get $tie_macros $tie]] > 1} {
      lappend problems "$tie_name also holds [join [lmap other [dict keys [dict get $tie_macros $tie]] {expr {$other ne $inst ? [bare [$other getName]] : [continue]}}] {, }]"
    }
    set box [corners [$tie getBBox]]
    foreach other $macros {
      if {[overlaps $box [dict get $halo_boxes $other]]} {
        lappend problems "$tie_name stands in the halo of [bare [$other getName]]"
      }
      if {[dict exists $strips $other] && [overlaps $box [dict get $strips $other]]} {
        lappend problems "$tie_name stands in the keep-out strip of [bare [$other getName]]"
      }
    }
  }
  set text "64 mask pins on [llength $ties] tie cells of at most $mask_ties, which hold [join $counts { and }] mask pins in all"
  if {[llength $problems]} {
    item FAIL "ties $label $name: [first_few $problems] ($text)"
  } else {
    item PASS "ties $label $name: $text, outside every halo and strip"
  }
}

# SUPPLY STRAPS
# The macro's VDD and VSS come as M4 bars across its width. Each net needs an
# M5 strap lying within the bars' width and crossing at least one bar of its
# own net, and V4 cuts of its own inside the macro.
set via_cuts {}
proc has_cut {via layer} {
  if {![dict exists $::via_cuts $via]} {
    set found 0
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
        set found 1
      }
    }
    dict set ::via_cuts $via $found
  }
  return [dict get $::via_cuts $via]
}

set supply_shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set straps {}
  set cuts {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {$via ne "NULL" && [has_cut $via V4]} {
          lappend cuts [corners $sbox]
        }
      } elseif {[[$sbox getTechLayer] getName] eq "M5"} {
        lappend straps [corners $sbox]
      }
    }
  }
  dict set supply_shapes [$net getName] [list $straps $cuts]
}

# A bar's box in the die, for a macro at R0 or MY
proc bars_of {inst net_pin} {
  set box [$inst getBBox]
  set bars {}
  foreach mpin [[[$inst getMaster] findMTerm $net_pin] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "M4"} {
        continue
      }
      if {[$inst getOrient] eq "MY"} {
        set x0 [expr {[$box xMax] - [$shape xMax]}]
        set x1 [expr {[$box xMax] - [$shape xMin]}]
      } else {
        set x0 [expr {[$box xMin] + [$shape xMin]}]
        set x1 [expr {[$box xMin] + [$shape xMax]}]
      }
      lappend bars [list $x0 [expr {[$box yMin] + [$shape yMin]}] $x1 [expr {[$box yMin] + [$shape yMax]}]]
    }
  }
  return $bars
}

foreach inst $macros {
  set name [bare [$inst getName]]
  set box [corners [$inst getBBox]]
  set problems {}
  set texts {}
  if {[$inst getOrient] ni {R0 MY}} {
    item FAIL "straps $label $name: not judged at [$inst getOrient]"
    continue
  }
  foreach net_pin {VDD VSS} {
    set iterm [$inst findITerm $net_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      lappend problems "$net_pin is not connected"
      continue
    }
    set net [[$iterm getNet] getName]
    set bars [bars_of $inst $net_pin]
    if {![llength $bars]} {
      lappend problems "no M4 $net_pin bars in its view"
      continue
    }
    set straps 0
    set cuts 0
    if {[dict exists $supply_shapes $net]} {
      lassign [dict get $supply_shapes $net] strap_boxes cut_boxes
      foreach strap $strap_boxes {
        lassign $strap sx0 sy0 sx1 sy1
        foreach bar $bars {
          lassign $bar bx0 by0 bx1 by1
          if {$sx0 >= $bx0 && $sx1 <= $bx1 && $sy0 <= $by0 && $sy1 >= $by1} {
            incr straps
            break
          }
        }
      }
      foreach cut $cut_boxes {
        lassign $cut cx0 cy0 cx1 cy1
        lassign $box x0 y0 x1 y1
        if {$cx0 >= $x0 && $cx1 <= $x1 && $cy0 >= $y0 && $cy1 <= $y1} {
          incr cuts
        }
      }
    }
    if {!$straps} {
      lappend problems "no M5 $net strap over its $net_pin bars"
    }
    if {!$cuts} {
      lappend problems "no V4 cut of $net inside it"
    }
    lappend texts "$net $straps M5 straps and $cuts V4 vias"
  }
  if {[llength $problems]} {
    item FAIL "straps $label $name: [first_few $problems] ([join $texts {, }])"
  } else {
    item PASS "straps $label $name: [join $texts {, }]"
  }
}
close $items
