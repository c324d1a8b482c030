# INPUTS
# The level's final database and the record of spare cells that its flow
# wrote beside it.
set level    $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/$level/config.tcl
source $flow_dir/common/spares.tcl

if {![file exists $database]} {
  error "missing input $database"
}
set record [read_spare_record [spare_record_file [file dirname $database]]]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set items [open $::env(CHECK_ITEMS) w]
proc item {verdict text} {
  puts "$verdict $text"
  puts $::items "$verdict $text"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

foreach {kind key function tie} $spare_kinds {
  set kind_key($kind) $key
  set kind_function($kind) $function
  set kind_tie($kind) $tie
}

# CELLS
# Every recorded cell must stand in the layout with its master, and no
# spare_ cell may be missing from the record.
set recorded [dict create]
set groups [dict create]
foreach line $record {
  lassign $line name master group kind clock
  dict set recorded $name [list $master $group $kind $clock]
  dict set groups $group clock $clock
}
set missing {}
set present [dict create]
dict for {name entry} $recorded {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
  } else {
    dict set present $name $inst
  }
}
set unrecorded {}
foreach inst [$block getInsts] {
  if {[spare_name_parts [$inst getName]] ne {} && ![dict exists $recorded [$inst getName]]} {
    lappend unrecorded [$inst getName]
  }
}
set problems {}
if {[llength $missing]} {
  lappend problems "[llength $missing] of [dict size $recorded] recorded cells missing, such as [join [lrange $missing 0 2] {, }]"
}
if {[llength $unrecorded]} {
  lappend problems "[llength $unrecorded] spare cells not in the record, such as [join [lrange $unrecorded 0 2] {, }]"
}
item [expr {[llength $problems] ? "FAIL" : "PASS"}] [format "cells %s: %d groups, %d of %d recorded cells in place%s" \
  $level [dict size $groups] [dict size $present] [dict size $recorded] \
  [expr {[llength $problems] ? ", [join $problems {; }]" : ""}]]

# MIX
# A group holds one cell of each kind, of the recorded master, and the
# master's function matches the kind.
set problems {}
set masters {}
dict for {group data} $groups {
  foreach {kind key function tie} $spare_kinds {
    set name ${group}_$kind
    if {![dict exists $present $name]} {
      lappend problems "$group lacks its $kind"
      continue
    }
    set master [[dict get $present $name] getMaster]
    lappend masters [$master getName]
    if {[$master getName] ne [lindex [dict get $recorded $name] 0]} {
      lappend problems "$name is [$master getName], recorded [lindex [dict get $recorded $name] 0]"
    } elseif {![string match ${function}x* [$master getName]]} {
      lappend problems "$name is [$master getName], not a $function"
    }
  }
}
item [expr {[llength $problems] ? "FAIL" : "PASS"}] [format "mix %s: %s%s" $level \
  "2 NAND2, 2 NOR2, 2 INV and one each of BUF, AOI22, OAI22, XOR2, scan flop, TIELO and TIEHI a group" \
  [expr {[llength $problems] ? ", [llength $problems] faults such as [join [lrange $problems 0 2] {; }]" : \
    " ([join [lsort -unique $masters] {, }])"}]]

# FLOPS
# A spare flop is clocked from its clock port through buffers only, ahead of
# every clock gate, takes SE from scan_en and SI from a chain.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc source_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater $driver]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set problems {}
set flop_clocks [dict create]
dict for {group data} $groups {
  if {![dict exists $present ${group}_flop]} {
    continue
  }
  set flop [dict get $present ${group}_flop]
  set clock [source_port [[$flop findITerm CLK] getNet]]
  dict incr flop_clocks [expr {$clock eq "" ? "no port" : $clock}]
  if {$clock ne [dict get $data clock]} {
    lappend problems "[$flop getName] clocked from '$clock', recorded [dict get $data clock]"
  }
  if {[source_port [[$flop findITerm SE] getNet]] ne "scan_en"} {
    lappend problems "[$flop getName] SE not from scan_en"
  }
  if {[[$flop findITerm SI] getNet] eq "NULL"} {
    lappend problems "[$flop getName] SI on no chain"
  }
}
item [expr {[llength $problems] ? "FAIL" : "PASS"}] [format "flops %s: %s%s" $level \
  [join [lmap {clock count} $flop_clocks {format "%d on %s" $count $clock}] {, }] \
  [expr {[llength $problems] ? ", [llength $problems] faults such as [join [lrange $problems 0 2] {; }]" : \
    ", each from its clock port through buffers only, SE from scan_en and SI on a chain"}]]

# GROUP CENTRES
set centres [dict create]
dict for {name inst} $present {
  set group [lindex [dict get $recorded $name] 1]
  dict lappend centres $group [centre $inst]
}
dict for {group points} $centres {
  set count [llength $points]
  dict set centres $group [list [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 0}]] / $count}] \
    [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 1}]] / $count}]]
}
set points [dict values $centres]

# REACH
# On each row's stretch of site centres the squared distance to the nearest
# group is the lower envelope of one parabola a group, all of the same
# shape, so its largest value lies at an end of the stretch or where the
# nearest group changes. Those places are found exactly from the lower
# envelope of the lines that the parabolas become less x squared.
proc nearest {x y} {
  set best 1e30
  foreach point $::points {
    lassign $point px py
    set best [expr {min($best, ($px - $x) * ($px - $x) + ($py - $y) * ($py - $y))}]
  }
  return [expr {sqrt($best)}]
}

proc breakpoints {y} {
  set lines {}
  foreach point $::points {
    lassign $point px py
    lappend lines [list $px [expr {$px * $px + ($py - $y) * ($py - $y)}]]
  }
  set hull {}
  foreach line [lsort -real -index 0 $lines] {
    lassign $line gx c
    set m [expr {-2.0 * $gx}]
    if {[llength $hull] && abs([lindex $hull end 0] - $m) < 1e-12} {
      if {$c >= [lindex $hull end 1]} {
        continue
      }
      set hull [lrange $hull 0 end-1]
    }
    while {[llength $hull] >= 2} {
      lassign [lindex $hull end-1] m1 c1
      lassign [lindex $hull end] m2 c2
      if {($c - $c1) * ($m1 - $m2) <= ($c2 - $c1) * ($m1 - $m)} {
        set hull [lrange $hull 0 end-1]
      } else {
        break
      }
    }
    lappend hull [list $m $c]
  }
  set found {}
  for {set i 1} {$i < [llength $hull]} {incr i} {
    lassign [lindex $hull [expr {$i - 1}]] m1 c1
    lassign [lindex $hull $i] m2 c2
    lappend found [expr {($c2 - $c1) / ($m1 - $m2)}]
  }
  return $found
}

set boxes [spare_covered_boxes $block $level]
set stretches [spare_row_stretches $block $boxes]
set farthest 0.0
set farthest_at {}
set sites 0
foreach stretch $stretches {
  lassign $stretch y first last
  set y [um $y]
  set first [um $first]
  set last [um $last]
  incr sites [expr {int(round(($last - $first) / [um [[[lindex [$block getRows] 0] getSite] getWidth]])) + 1}]
  if {![llength $points]} {
    continue
  }
  set places [list $first $last]
  foreach x [breakpoints $y] {
    if {$x > $first && $x < $last} {
      lappend places $x
    }
  }
  foreach x $places {
    set distance [nearest $x $y]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_at [format "(%.2f, %.2f)" $x $y]
    }
  }
}
if {!$sites} {
  error "the covered region of $level holds no site"
}
item [expr {[llength $points] && $farthest <= $spare_reach ? "PASS" : "FAIL"}] [format \
  "reach %s: the farthest of %d sites lies %.2f um from a group's middle, at %s (limit %.1f um)" \
  $level $sites $farthest $farthest_at $spare_reach]

# AREA AND UTILIZATION
# Standard cells are every cell but macros, partitions, taps and fillers.
# Utilization counts cells, taps and macros over the core, as the floorplan
# check does.
set spare_area 0.0
dict for {name inst} $present {
  set spare_area [expr {$spare_area + [area [$inst getMaster]]}]
}
set std_area 0.0
set used_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set used_area [expr {$used_area + [area $master]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
  }
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    set std_area [expr {$std_area + [area $master]}]
  }
}
set share [expr {100.0 * $spare_area / $std_area}]
lassign $spare_area_band low high
item [expr {$share >= $low && $share <= $high ? "PASS" : "FAIL"}] [format \
  "area %s: %.1f um2 of spares, %.2f %% of %.1f um2 of standard cells (band %.1f to %.1f %%)" \
  $level $spare_area $share $std_area $low $high]
if {$level eq "feq_part"} {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  item NOTE [format "utilization %s: %.1f %% with spares, %.1f %% without (target %.0f %%)" $level \
    [expr {100.0 * $used_area / $core_area}] [expr {100.0 * ($used_area - $spare_area) / $core_area}] \
    [expr {100.0 * $target_utilization}]]
} else {
  # The top's core holds the partitions, so its rows are the measure.
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  }
  set row_cells [expr {$used_area - $macro_area}]
  item NOTE [format "utilization %s: cells fill %.1f %% of the top's rows with spares, %.1f %% without (the partitions' target is %.0f %%)" \
    $level [expr {100.0 * $row_cells / $row_area}] [expr {100.0 * ($row_cells - $spare_area) / $row_area}] \
    [expr {100.0 * $part_target_utilization}]]
}

# USE
# A gate or flop is used once an input leaves its group's tie net or its
# output drives a load; a flop's output into the chain is no load. A tie
# cell is used once it drives a cell outside its group.
proc scan_only {net depth} {
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    if {$depth > 0 && [is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![scan_only [$output getNet] [expr {$depth - 1}]]} {
          return 0
        }
      }
      continue
    }
    return 0
  }
  return 1
}

proc tie_net {group tie} {
  set name ${group}_[expr {$tie eq "high" ? "tiehi" : "tielo"}]
  if {![dict exists $::present $name]} {
    return NULL
  }
  foreach iterm [[dict get $::present $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set used {}
set free 0
dict for {name inst} $present {
  lassign [dict get $recorded $name] master group kind
  set in_use 0
  if {$kind in {tielo tiehi}} {
    set net [tie_net $group [expr {$kind eq "tiehi" ? "high" : "low"}]]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![string match ${group}_* [[$iterm getInst] getName]]} {
          set in_use 1
        }
      }
      if {[llength [$net getBTerms]]} {
        set in_use 1
      }
    }
  } elseif {$kind eq "flop"} {
    if {[[$inst findITerm D] getNet] ne [tie_net $group low]} {
      set in_use 1
    }
    set output [[$inst findITerm QN] getNet]
    if {$output ne "NULL" && ![scan_only $output 4]} {
      set in_use 1
    }
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne [tie_net $group $kind_tie($kind)]} {
        set in_use 1
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
          set in_use 1
        }
      }
    }
  }
  if {$in_use} {
    lappend used $name
  } else {
    incr free
  }
}
item NOTE [format "use %s: %d spare cells used, %d free%s" $level [llength $used] $free \
  [expr {[llength $used] ? ", used: [join [lsort -dictionary $used] {, }]" : ""}]]

# NEAR THE CHANGED LOGIC
# The groups whose middle lies within spare_eco_reach of a changed cell must
# hold at least the needed count of each kind named.
if {[llength $spare_eco_cells]} {
  set changed {}
  foreach inst [$block getInsts] {
    foreach pattern $spare_eco_cells {
      if {[string match $pattern [$inst getName]]} {
        lappend changed [centre $inst]
        break
      }
    }
  }
  set counts [dict create]
  set near 0
  if {[llength $changed]} {
    dict for {group point} $centres {
      lassign $point gx gy
      set distance 1e30
      foreach cell $changed {
        lassign $cell cx cy
        set distance [expr {min($distance, hypot($cx - $gx, $cy - $gy))}]
      }
      if {$distance > $spare_eco_reach} {
        continue
      }
      incr near
      foreach {kind key function tie} $spare_kinds {
        if {[dict exists $present ${group}_$kind]} {
          dict incr counts $key
        }
      }
    }
  }
  set problems {}
  if {![llength $changed]} {
    lappend problems "no cell matches $spare_eco_cells"
  }
  dict for {key need} $spare_eco_need {
    set have [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
    if {$have < $need} {
      lappend problems "$have $key, $need needed"
    }
  }
  item [expr {[llength $problems] ? "FAIL" : "PASS"}] [format \
    "changed logic %s: %d groups within %.0f um of %d changed cells hold %s (needed %s)%s" $level $near \
    $spare_eco_reach [llength $changed] [join [lmap {key count} $counts {format "%d %s" $count $key}] {, }] \
    [join [lmap {key count} $spare_eco_need {format "%d %s" $count $key}] {, }] \
    [expr {[llength $problems] ? ": [join $problems {; }]" : ""}]]
}
close $items
