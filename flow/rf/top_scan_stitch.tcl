source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../feq_top/config.tcl

load_stage 7_global_place
read_liberty $::env(FLOW_PART_LIB)

# SPARE CELLS
if {[spares_enabled]} {
  source [file dirname [info script]]/../common/spare_groups.tcl
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flop's clock is found by walking back from its clock pin through clock
# gates and buffers to a clock port.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq ""} {
      return ""
    }
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# CHAIN MEMBERS
# Every scan flop of the top, at the centre of its placed cell, by clock.
set members [dict create clk {} apb_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $members $clock]} {
    error "[$inst getName] is clocked by '$clock', which has no chain"
  }
  set box [$inst getBBox]
  dict lappend members $clock [list [$inst getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ORDER BY PLACE
# The scan ports stand at the foot of the column. Each chain takes a band of
# flops, starts at the south edge, runs north through the west half of its
# band and back south through the east half. Within a half the flops are
# taken in strips of 3 um, alternately west and east.
set strip_height 3.0

proc strip_order {flops direction} {
  set keyed {}
  foreach flop $flops {
    lassign $flop name x y
    set strip [expr {int(floor($y / $::strip_height))}]
    if {$direction eq "south"} {
      set strip [expr {-$strip}]
    }
    set along [expr {($strip % 2) ? -$x : $x}]
    lappend keyed [list $strip $along $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc loop_order {flops} {
  set by_x [lsort -real -index 1 $flops]
  set middle [expr {[llength $by_x] / 2}]
  return [concat [strip_order [lrange $by_x 0 [expr {$middle - 1}]] north] \
    [strip_order [lrange $by_x $middle end] south]]
}

# ORDER BY CLOCK GATE
# With scan_order gate, a band's flops are grouped by the clock gate behind
# their clock pin (the ungated ones form one group), so that a shift path
# leaves a gated subtree only at the end of that subtree's run: the subtrees
# differ in latency at FF, and every path between them needs hold padding.
# The groups follow the band's loop by their centre, north through its west
# half and back south through its east half, and each group's flops are
# taken in strips in the direction of travel.
proc clock_group {name} {
  set net [[[$::block findInst $name] findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq ""} {
      return ungated
    }
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      return [$source getName]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ungated
    }
    set net [[$source findITerm A] getNet]
  }
  return ungated
}

proc gate_order {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [clock_group [lindex $flop 0]] $flop
  }
  set middle_x [lindex [lsort -real -index 1 $flops] [expr {[llength $flops] / 2}] 1]
  set keyed {}
  dict for {group members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $members {
      set sum_x [expr {$sum_x + [lindex $flop 1]}]
      set sum_y [expr {$sum_y + [lindex $flop 2]}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    if {$x < $middle_x} {
      lappend keyed [list $y north $members]
    } else {
      lappend keyed [list [expr {1e6 - $y}] south $members]
    }
  }
  set ordered {}
  foreach entry [lsort -real -index 0 $keyed] {
    lassign $entry key direction members
    lappend ordered {*}[strip_order $members $direction]
  }
  incr ::clock_groups [dict size $groups]
  return $ordered
}

proc band_order {flops} {
  if {$::scan_order eq "gate"} {
    return [gate_order $flops]
  } elseif {$::scan_order eq "place"} {
    return [loop_order $flops]
  }
  error "scan_order is '$::scan_order', place or gate expected"
}
set clock_groups 0

# The clk flops of the column are parted into four bands of equal count from
# west to east, for scan_in[16] to scan_in[19]; the apb_clk flops form
# scan_in[20]. The port registers at the channels' mouths join the outer
# chains as one detour each, taken where the chain passes the channels'
# level, so that no chain runs along a channel more than twice.
set die [$block getDieArea]
set west_limit [expr {[$die xMin] / $dbu + $mouth_length + 1.0}]
set east_limit [expr {[$die xMax] / $dbu - $mouth_length - 1.0}]
set lower [[$block findInst u_part0] getBBox]
set upper [[$block findInst u_part1] getBBox]
set channel_y [expr {([$lower yMax] + [$upper yMin]) / 2.0 / $dbu}]

set west_mouth {}
set east_mouth {}
set column {}
foreach flop [dict get $members clk] {
  set x [lindex $flop 1]
  if {$x < $west_limit} {
    lappend west_mouth $flop
  } elseif {$x > $east_limit} {
    lappend east_mouth $flop
  } else {
    lappend column $flop
  }
}

# The first half of a loop runs north and the second south.
proc detour {chain mouth direction} {
  set half [expr {[llength $chain] / 2}]
  if {$direction eq "north"} {
    lassign [list 0 $half] start end
  } else {
    lassign [list $half [llength $chain]] start end
  }
  set index $end
  for {set i $start} {$i < $end} {incr i} {
    set y [lindex $chain $i 2]
    if {($direction eq "north" && $y > $::channel_y) || ($direction eq "south" && $y < $::channel_y)} {
      set index $i
      break
    }
  }
  return [linsert $chain $index {*}[strip_order $mouth $direction]]
}

set column [lsort -real -index 1 $column]
set column_count [llength $column]
set chains {}
for {set band 0} {$band < 4} {incr band} {
  set first [expr {$band * $column_count / 4}]
  set last [expr {($band + 1) * $column_count / 4 - 1}]
  set chain [band_order [lrange $column $first $last]]
  if {$band == 0} {
    set chain [detour $chain $west_mouth north]
  } elseif {$band == 3} {
    set chain [detour $chain $east_mouth south]
  }
  lappend chains [expr {16 + $band}] $chain
}
lappend chains 20 [band_order [dict get $members apb_clk]]
puts "scan order $scan_order: $clock_groups clock groups over the five chains"

# SYNCHRONIZERS
# No chain may end on a synchronizer's first stage, since that stage would
# then reach a port without a second one. The synchronizers stand together at
# the column's foot, so the last flop of the chain that is no first stage
# moves to its end.
set sync_first {*.meta$*}
dict for {index chain} $chains {
  set last [llength $chain]
  while {[incr last -1] >= 0 && [string match $sync_first [lindex $chain $last 0]]} {}
  if {$last < 0} {
    error "chain $index holds only synchronizers' first stages"
  }
  dict set chains $index [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
}

# SCAN OUT
# The RTL ties the top's own scan outputs low through a buffer each. The
# buffers and their tie cell go; the ports get their own buffers below.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc remove_tie_tree {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      remove_tie_tree $input
    } elseif {[string match TIE* $master]} {
      if {[llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
    } else {
      error "scan output net [$net getName] is driven by $master"
    }
  }
}

# STITCH
set report [open [report_file scan_chains.rpt] w]
dict for {index chain} $chains {
  set previous [port_net "scan_in\[$index\]"]
  set length 0.0
  set last_x ""
  foreach flop $chain {
    lassign $flop name x y
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$last_x ne ""} {
      set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last_x $x
    set last_y $y
  }
  set out_net [port_net "scan_out\[$index\]"]
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  remove_tie_tree $out_net
  $out_bterm disconnect
  if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
    odb::dbNet_destroy $out_net
  }
  $out_bterm connect $previous
  set clock [expr {$index == 20 ? "apb_clk" : "clk"}]
  puts $report [format "chain %d  %-7s %5d flops  %8.1f um  first %s  last %s" $index $clock [llength $chain] \
    $length [lindex $chain 0 0] [lindex $chain end 0]]
}
puts $report "chains 0 to 15 pass through the partitions"
puts $report "order $scan_order, $clock_groups clock groups in chains 16 to 20"
dict for {index chain} $chains {
  puts $report "chain $index"
  foreach flop $chain {
    puts $report "  [lindex $flop 0]"
  }
}
close $report

# PORT BUFFERS AND DESIGN RULES
# scan_en is under case analysis in the functional constraints, so its
# buffer tree needs the case ports included.
buffer_ports
estimate_parasitics -placement
repair_case_ports

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 8_scan_stitch
# Taps carry no logic and have no timing view, so the netlist leaves them out.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $build_dir/8_scan_stitch.v
