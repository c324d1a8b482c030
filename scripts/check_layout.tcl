# FLOORPLAN FIGURES
# The floorplan check reads the database and measures the partition's
# utilization and the top's channels. Its other verdicts (pins, halos, scan
# chains) belong to the floorplan's own check and are not judged here.
set items_file $::env(CHECK_ITEMS)
if {![file exists $::env(CHECK_DB)]} {
  error "missing input $::env(CHECK_DB)"
}
catch {source [file join [file dirname [info script]] check_floorplan.tcl]} floorplan_result
if {![info exists utilization] || ($level eq "feq_top" && ![info exists widths])} {
  error "the floorplan check stopped early: $floorplan_result"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set items [open $items_file w]
proc item {verdict text} {
  puts "$verdict $text"
  puts $::items "$verdict $text"
}

if {$level eq "feq_part"} {
  set distance [expr {100.0 * ($utilization - $target_utilization)}]
  item [expr {abs($distance) <= 100.0 * $utilization_band ? "PASS" : "FAIL"}] [format \
    "utilization feq_part: %.1f %% of the core against the target of %.0f %%, %.1f points %s (floorplan band %.0f points)" \
    [expr {100.0 * $utilization}] [expr {100.0 * $target_utilization}] [expr {abs($distance)}] \
    [expr {$distance >= 0 ? "over" : "under"}] [expr {100.0 * $utilization_band}]]
} else {
  set widest [tcl::mathfunc::max {*}$widths]
  set parts [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] feq_part]]
  set sizes [lmap width $widths {format %.2f [expr {double($width) / $dbu}]}]
  set half [expr {[llength $sizes] / 2}]
  item [expr {$widest <= $channel_limit * $dbu && $parts == 4 ? "PASS" : "FAIL"}] [format \
    "channels feq_top: widest %.2f um (limit %.0f um), from south to north %s um in the west and %s um in the east, %d partitions" \
    [expr {double($widest) / $dbu}] $channel_limit [join [lrange $sizes 0 $half-1] {, }] \
    [join [lrange $sizes $half end] {, }] $parts]
}

# LIMITS
# A partition keeps every shape, supply included, on M1 to M6. The top routes
# signals up to M7, and M8 and M9 carry its supply alone.
if {$level eq "feq_part"} {
  set signal_top 6
  set supply_top 6
} else {
  set signal_top 7
  set supply_top 9
}

# A cut layer counts as the metal above it; implant and other layers as 0.
proc level_of {layer} {
  if {[$layer getType] eq "CUT"} {
    set layer [$layer getUpperLayer]
  }
  return [$layer getRoutingLevel]
}

proc via_levels {via} {
  return [list [level_of [$via getBottomLayer]] [level_of [$via getTopLayer]]]
}

proc layer_list {levels} {
  return [join [lmap level [lsort -integer -unique $levels] {expr {$level ? "M$level" : [continue]}}] {, }]
}

# SIGNAL WIRES
# Each routed wire is decoded path by path, vias by both their layers.
set decoder [odb::dbWireDecoder]
set signal_levels {}
set highest_net ""
set highest 0
set routed 0
set special {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set levels {}
  foreach swire [$net getSWires] {
    lappend special [$net getName]
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        lappend levels [level_of [$sbox getTechLayer]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    $decoder begin $wire
  }
  while {$wire ne "NULL" && [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      lappend levels {*}[via_levels [$decoder getTechVia]]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      lappend levels {*}[via_levels [$decoder getVia]]
    } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_RECT]} {
      lappend levels [level_of [$decoder getLayer]]
    }
  }
  set levels [lsort -integer -unique $levels]
  lappend signal_levels {*}$levels
  if {[llength $levels] && [lindex $levels end] > $highest} {
    set highest [lindex $levels end]
    set highest_net [$net getName]
  }
}
if {!$routed} {
  error "$database holds no routed signal net"
}
set signal_levels [lsort -integer -unique $signal_levels]
set special [lsort -unique $special]
set verdict [expr {$highest <= $signal_top && ![llength $special] ? "PASS" : "FAIL"}]
set text "signal $level: $routed routed nets on [layer_list $signal_levels], highest M$highest at $highest_net (limit M$signal_top)"
if {[llength $special]} {
  append text ", [llength $special] signal nets with special wires such as [lindex $special 0]"
}
item $verdict $text

# PORTS
set pin_levels {}
set high_pins {}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_top : $signal_top}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set pin_level [level_of [$box getTechLayer]]
      lappend pin_levels $pin_level
      if {$pin_level > $limit} {
        lappend high_pins "[$bterm getName] on M$pin_level"
      }
    }
  }
}
item [expr {[llength $high_pins] ? "FAIL" : "PASS"}] \
  "ports $level: pins on [layer_list $pin_levels][expr {[llength $high_pins] ? ", [llength $high_pins] too high such as [lindex $high_pins 0]" : ""}]"

# SUPPLY
set supply_levels {}
set supply_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supply_nets
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        lappend supply_levels [level_of [$sbox getTechLayer]]
      } elseif {[$sbox getTechVia] ne "NULL"} {
        lappend supply_levels {*}[via_levels [$sbox getTechVia]]
      } else {
        lappend supply_levels {*}[via_levels [$sbox getBlockVia]]
      }
    }
  }
}
set supply_levels [lsort -integer -unique $supply_levels]
if {!$supply_nets || ![llength $supply_levels]} {
  error "$database has no supply wiring"
}
set problems {}
if {[lindex $supply_levels end] > $supply_top} {
  lappend problems "supply reaches M[lindex $supply_levels end]"
}
if {$level eq "feq_top"} {
  foreach needed {8 9} {
    if {$needed ni $supply_levels} {
      lappend problems "no supply on M$needed"
    }
  }
}
item [expr {[llength $problems] ? "FAIL" : "PASS"}] \
  "supply $level: $supply_nets nets on [layer_list $supply_levels] (limit M$supply_top)[expr {[llength $problems] ? ", [join $problems {, }]" : ""}]"

# PARTITION ABSTRACT
# The top sees the partition through its abstract, whose pins and
# obstructions must stay on the partition's layers too.
if {$level eq "feq_top"} {
  set master [[ord::get_db] findMaster feq_part]
  if {$master eq "NULL"} {
    error "$database holds no feq_part abstract"
  }
  set abstract_levels {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          lappend abstract_levels [level_of [$box getTechLayer]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL"} {
      lappend abstract_levels [level_of [$box getTechLayer]]
    }
  }
  set abstract_levels [lsort -integer -unique $abstract_levels]
  item [expr {[lindex $abstract_levels end] <= 6 ? "PASS" : "FAIL"}] \
    "abstract feq_part: pins and obstructions on [layer_list $abstract_levels] (limit M6)"
}
close $items
