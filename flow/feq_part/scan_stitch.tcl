source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl

load_stage 7_global_place

# SPARE CELLS
if {[spares_enabled]} {
  source [file dirname [info script]]/../common/spare_groups.tcl
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHAIN MEMBERS
# Every scan flop of the one clock domain, at the centre of its placed cell.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [$inst getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
set chain_count 4
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "only $flop_count scan flops"
}

# ORDER BY PLACE
# The flops are parted into four bands of equal count from south to north,
# matching scan_in[0] to scan_in[3]. Each chain starts at the east edge, runs
# west through the lower half of its band and back east through the upper
# half, so both ends lie near the partition's pins. Within a half band the
# flops are taken in columns of 3 um, alternately up and down.
set column_width 3.0

proc column_order {members direction} {
  set keyed {}
  foreach flop $members {
    lassign $flop name x y
    set column [expr {int(floor($x / $::column_width))}]
    if {$direction eq "west"} {
      set column [expr {-$column}]
    }
    set height [expr {($column % 2) ? -$y : $y}]
    lappend keyed [list $column $height $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# ORDER BY CLOCK GATE
# With scan_order gate, a shift path leaves a gated subtree only at the end
# of that subtree's run, since the subtrees may differ in latency at FF and
# every such path would need hold padding. The flops are grouped by the clock
# gate behind their clock pin (the ungated ones form one group). The groups
# follow the release's loop by their centre, west through the lower half of
# the core and back east through the upper half, and each group's flops are
# taken in columns of 3 um in the direction of travel. The whole order is cut
# into the four chains by count.
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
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
    dict lappend groups [clock_group [$::block findInst [lindex $flop 0]]] $flop
  }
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
    if {$y < $::core_height / 2} {
      lappend keyed [list [expr {-$x}] west $members]
    } else {
      lappend keyed [list [expr {$::core_width + $x}] east $members]
    }
  }
  set ordered {}
  foreach entry [lsort -real -index 0 $keyed] {
    lassign $entry key direction members
    lappend ordered {*}[column_order $members $direction]
  }
  puts "[dict size $groups] clock groups in the scan order"
  return $ordered
}

set chains {}
if {$scan_order eq "gate"} {
  set ordered [gate_order $flops]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    lappend chains [lrange $ordered $first $last]
  }
} elseif {$scan_order eq "place"} {
  set by_height [lsort -real -index 2 $flops]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set band [lrange $by_height $first $last]
    set middle [expr {[llength $band] / 2}]
    set outward [column_order [lrange $band 0 [expr {$middle - 1}]] west]
    set inward [column_order [lrange $band $middle end] east]
    lappend chains [concat $outward $inward]
  }
} else {
  error "scan_order is '$scan_order', place or gate expected"
}

# SYNCHRONIZERS
# No chain may end on a synchronizer's first stage, since its output would
# then reach a port unregistered. Such a flop is moved one place up its chain.
set sync_first {*.meta$*}
set adjusted {}
foreach chain $chains {
  if {[string match $sync_first [lindex $chain end 0]]} {
    set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
  }
  if {[string match $sync_first [lindex $chain end 0]]} {
    error "chain ends on [lindex $chain end 0]"
  }
  lappend adjusted $chain
}
set chains $adjusted

# SCAN OUT
# The RTL ties the scan outputs low through a buffer each. The buffers and
# their tie cell go; the ports get their own buffers below.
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
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set previous [port_net "scan_in\[$chain\]"]
  set length 0.0
  set last_x ""
  foreach flop $members {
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
  set out_net [port_net "scan_out\[$chain\]"]
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  remove_tie_tree $out_net
  $out_bterm disconnect
  if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
    odb::dbNet_destroy $out_net
  }
  $out_bterm connect $previous
  puts $report [format "chain %d  %5d flops  %8.1f um  first %s  last %s" $chain [llength $members] $length \
    [lindex $members 0 0] [lindex $members end 0]]
  foreach flop $members {
    puts $report "  [lindex $flop 0]"
  }
}
close $report

# PORT BUFFERS AND DESIGN RULES
# scan_en is under case analysis in the functional constraints, so its tree
# needs the case ports included.
buffer_ports
estimate_parasitics -placement
repair_case_ports

save_stage 8_scan_stitch
# Taps carry no logic and have no timing view, so the netlist leaves them out.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $build_dir/8_scan_stitch.v
