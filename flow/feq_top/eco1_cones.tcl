source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl

# RELEASED DATABASE
read_libraries
read_liberty $::env(FLOW_PART_LIB)
read_db $::env(ECO_START_DB)
read_sdc $sdc_file
set_layout_dont_use
set_layout_parasitics

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_CONES)

# The fill goes back in at the end. Routing runs incrementally from here, so
# that only the nets whose pins change are routed again.
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} {M2 0.20 M3 0.10 M4 0.20 M5 0.15 M6 0.10 M7 0.0} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# REGISTERS BY NAME
# The released flops carry synthesis suffixes that the new netlist need not
# share, so both are matched by the register's own name. The database keeps
# the brackets of a Verilog name escaped.
set flops_by_name [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} [$inst getName]] "" register
    dict set flops_by_name $register $inst
  }
}

proc database_name {name} {
  return [string map {\[ \\[ \] \\]} $name]
}

proc released_flop {register} {
  if {![dict exists $::flops_by_name $register]} {
    error "register $register is not in the released database"
  }
  return [dict get $::flops_by_name $register]
}

proc iterm_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

# An input port reaches the logic through its port buffer, where it has one.
proc input_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [iterm_net $inst Y]
    }
  }
  return $net
}

# NEW FLOPS
# Scan flops from the start, on the clock and scan enable of their neighbour
# in the released design.
set added_flops {}
set new_flop_nets [dict create]
foreach flop $eco_flops {
  lassign $flop register name master qn_net sibling
  set inst [odb::dbInst_create $block [$db findMaster $master] [database_name $name]]
  set sibling_inst [released_flop $sibling]
  [$inst findITerm CLK] connect [iterm_net $sibling_inst CLK]
  [$inst findITerm SE] connect [iterm_net $sibling_inst SE]
  set net [odb::dbNet_create $block eco1_$qn_net]
  [$inst findITerm QN] connect $net
  dict set new_flop_nets $register $net
  lappend added_flops $inst
}

# CONE NETS
set boundary [dict create]
foreach entry $eco_boundary {
  lassign $entry net kind reference pin
  switch $kind {
    register { dict set boundary $net [iterm_net [released_flop $reference] $pin] }
    new_register { dict set boundary $net [dict get $new_flop_nets $reference] }
    port { dict set boundary $net [input_net $reference] }
    instance {
      set inst [$block findInst [database_name $reference]]
      if {$inst eq "NULL"} {
        error "instance $reference is not in the released database"
      }
      dict set boundary $net [iterm_net $inst $pin]
    }
    default { error "unknown cone input kind $kind" }
  }
}

set cone_nets [dict create]
proc cone_net {name} {
  if {[dict exists $::boundary $name]} {
    return [dict get $::boundary $name]
  }
  if {![dict exists $::cone_nets $name]} {
    dict set ::cone_nets $name [odb::dbNet_create $::block eco1_$name]
  }
  return [dict get $::cone_nets $name]
}

# CONE CELLS
set added_cells {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] eco1_$name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [cone_net $net]
  }
  lappend added_cells $inst
}

# COMPARE POINTS
# A register takes its new next state on D. An output port keeps its port
# buffer, whose input moves to the new logic.
set rewired {}
foreach root $eco_roots {
  lassign $root kind name net
  set new_net [cone_net $net]
  if {$kind eq "register"} {
    if {[dict exists $new_flop_nets $name]} {
      set inst [$block findInst [database_name [lindex [lsearch -exact -inline -index 0 $eco_flops $name] 1]]]
    } else {
      set inst [released_flop $name]
    }
    set iterm [$inst findITerm D]
  } else {
    set port_net [[$block findBTerm $name] getNet]
    set iterm ""
    foreach candidate [$port_net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
          error "output port $name is driven by [$driver getName] without a port buffer"
        }
        set iterm [$driver findITerm A]
      }
    }
    if {$iterm eq ""} {
      error "output port $name has no driver"
    }
  }
  $iterm disconnect
  $iterm connect $new_net
  lappend rewired "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] $name"
}

# SCAN
# Each new flop goes into its neighbour's chain, just ahead of it, so the
# chain keeps its ports and stays in one clock domain.
foreach flop $eco_flops {
  lassign $flop register name master qn_net sibling
  set inst [$block findInst [database_name $name]]
  set sibling_si [[released_flop $sibling] findITerm SI]
  set previous [$sibling_si getNet]
  [$inst findITerm SI] connect $previous
  $sibling_si disconnect
  $sibling_si connect [dict get $new_flop_nets $register]
}

# DEAD LOGIC
# Released cells whose outputs no longer reach a load are taken out, cone by
# cone, until none is left.
set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match eco1_* [$inst getName]]} {
      continue
    }
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      incr loads [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} {
          incr loads
        }
      }
    }
    if {$outputs > 0 && $loads == 0} {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend nets [$iterm getNet]
        }
      }
      lappend removed "[$inst getName] [$master getName]"
      odb::dbInst_destroy $inst
      foreach net [lsort -unique $nets] {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      set sweeping 1
    }
  }
}

global_connect

# PLACEMENT
# New cells start at the centre of what they connect to, then the detailed
# placer finds them legal sites with every released cell locked.
set new_insts [concat $added_flops $added_cells]
proc centre_of {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
  }
  if {$xs eq {}} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    set centre [centre_of $inst]
    if {$centre ne {}} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} {
    error "[$inst getName] has nothing placed to stand beside"
  }
}
detailed_placement
foreach inst $new_insts {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose -report_file_name [report_file eco1_placement_faults.rpt]

# CHAIN ORDER
# The top's own chains, 16 to 20, traced from each scan input through the
# scan flops' SI pins, written in the form of the release's stitch report.
# Hold repair may have put buffers between a flop and the next one's SI.
proc next_flop {net} {
  set nets [list $net]
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [iterm_net $inst Y]
      }
    }
  }
  return ""
}

set channel [open [report_file scan_chains.rpt] w]
set chain_lists {}
foreach index {16 17 18 19 20} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set length 0.0
  set previous ""
  while {[set inst [next_flop $net]] ne ""} {
    lappend flops [$inst getName]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$previous ne ""} {
      set length [expr {$length + (abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])) \
        / double([$block getDbUnitsPerMicron])}]
    }
    set previous [list $x $y]
    set net [iterm_net $inst QN]
  }
  set clock [expr {$index == 20 ? "apb_clk" : "clk"}]
  puts $channel [format "chain %d  %-7s %5d flops  %8.1f um  first %s  last %s" $index $clock [llength $flops] \
    $length [lindex $flops 0] [lindex $flops end]]
  lappend chain_lists $index $flops
}
puts $channel "chains 0 to 15 pass through the partitions"
foreach {index flops} $chain_lists {
  puts $channel "chain $index"
  foreach name $flops {
    puts $channel "  $name"
  }
}
close $channel

# CHANGE REPORT
set channel [open [report_file eco1_changes.rpt] w]
puts $channel "added flops [llength $added_flops], added cells [llength $added_cells],\
  removed cells [llength $removed], rewired pins [llength $rewired]"
foreach inst $added_flops {
  puts $channel "added_flop [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $added_cells {
  puts $channel "added_cell [$inst getName] [[$inst getMaster] getName]"
}
foreach line $removed {
  puts $channel "removed $line"
}
foreach line $rewired {
  puts $channel "rewired $line"
}
close $channel
save_stage 11_eco1_cones

# ROUTING
# Only nets on a new cell or a rewired pin lose their wires.
set touched [dict create]
foreach inst [concat $new_insts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach line $rewired {
  set pin [lindex $line 0]
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set channel [open [report_file eco1_nets.rpt] w]
puts $channel "nets routed again [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $channel $name
}
close $channel

tee -variable incremental_route {global_route -end_incremental}
detailed_route -output_drc [report_file route_drc.rpt] -verbose 1

# ROUTE SUMMARY
set overflow [incremental_route_overflow $incremental_route]
set channel [open [report_file global_route_summary.rpt] w]
puts $channel "overflow after repair  $overflow"
close $channel

set channel [open [report_file route_drc.rpt]]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set channel [open [report_file detail_route_summary.rpt] w]
puts $channel "router violations $violations"
close $channel

save_stage 12_detail_route
