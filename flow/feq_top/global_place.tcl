source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl

load_stage 6_scan_swap
read_liberty $::env(FLOW_PART_LIB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# CHANNELS
# The west and east channels lie between the lower and the upper partitions.
set lower [[$block findInst u_part0] getBBox]
set upper [[$block findInst u_part1] getBBox]
set channel_low  [$lower yMax]
set channel_high [$upper yMin]
set mouth [expr {round($mouth_length * $dbu)}]

# PORT REGISTERS
# The registers that take an input of the stream, or drive an output of it,
# through at most two gates, stand at the mouths with those gates.
proc is_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential]}]
}

proc registers_behind {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {$depth > 0 && [is_gate $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set behind [registers_behind [$output getNet] [expr {$depth - 1}]]
          if {$behind ne {}} {
            lappend found {*}$behind
            dict set ::port_gates [$inst getName] 1
          }
        }
      }
    }
  }
  return $found
}

proc registers_before {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {$depth > 0 && [is_gate $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set before [registers_before [$input getNet] [expr {$depth - 1}]]
          if {$before ne {}} {
            lappend found {*}$before
            dict set ::port_gates [$inst getName] 1
          }
        }
      }
    }
  }
  return $found
}

proc port_registers {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found {*}[registers_behind [$bterm getNet] 2]
    } else {
      lappend found {*}[registers_before [$bterm getNet] 2]
    }
  }
  return [lsort -unique $found]
}

proc hold_in {name cells x1 y1 x2 y2} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  foreach inst $cells {
    $region addInst $inst
  }
  puts [format "%d cells held in %s, x %.2f to %.2f um, y %.2f to %.2f um" [llength $cells] $name \
    [expr {double($x1) / $::dbu}] [expr {double($x2) / $::dbu}] \
    [expr {double($y1) / $::dbu}] [expr {double($y2) / $::dbu}]]
}

proc gates_of {} {
  set gates [lmap name [dict keys $::port_gates] {$::block findInst $name}]
  set ::port_gates [dict create]
  return $gates
}

set port_gates [dict create]
set input_registers [port_registers in_*]
set input_gates [gates_of]
set output_registers [port_registers out_*]
set output_gates [gates_of]
if {[llength $input_registers] != 131 || [llength $output_registers] != 131} {
  error "expected 131 port registers each way, found [llength $input_registers] in and [llength $output_registers] out"
}
hold_in west_mouth [concat $input_registers $input_gates] \
  [$die xMin] $channel_low [expr {[$die xMin] + $mouth}] $channel_high
hold_in east_mouth [concat $output_registers $output_gates] \
  [expr {[$die xMax] - $mouth}] $channel_low [$die xMax] $channel_high

# COLUMN
# Every other cell of the netlist stands in the column: the pipeline stages
# of the stream, the reorder buffer, the common-phase unit, the edge exchange
# and the APB unit. Without the fence the placer draws the column stages and
# parts of the common-phase unit into the channels, where the stream's wires
# run. Tie cells stay free.
set column_x1 [$lower xMax]
set column_x2 [[[$block findInst u_part3] getBBox] xMin]
set port_cells [dict create]
foreach inst [concat $input_registers $input_gates $output_registers $output_gates] {
  dict set port_cells [$inst getName] 1
}
set column_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [string match TIE* [$master getName]]
      || [dict exists $port_cells [$inst getName]]} {
    continue
  }
  lappend column_cells $inst
}

# BROADCAST REGISTERS
# A register that drives pins of two or more partitions (the phasors, the
# stream's flags, the window and the reset) stands in the middle of the
# column at the channels' level, about equally far from all of them. Left to
# itself the placer draws it toward one pair, and the wire to the far pair
# grows by up to 90 um.
proc partitions_reached {net depth} {
  set reached {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "feq_part"} {
      lappend reached [$inst getName]
    } elseif {$depth > 0 && [regexp {^(INV|BUF)} [$master getName]]} {
      lappend reached {*}[partitions_reached [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $reached]
}

set broadcast {}
foreach inst $column_cells {
  if {![is_register $inst]} {
    continue
  }
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL" && [llength [partitions_reached $output 2]] >= 2} {
    lappend broadcast $inst
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
        lappend broadcast $load
      }
    }
  }
}
set broadcast [lsort -unique $broadcast]
set middle_x [expr {($column_x1 + $column_x2) / 2}]
set quarter [expr {($column_x2 - $column_x1) / 4}]
set column_cells [lmap inst $column_cells {expr {$inst in $broadcast ? [continue] : $inst}}]
hold_in column $column_cells $column_x1 [$die yMin] $column_x2 [$die yMax]
hold_in middle $broadcast [expr {$middle_x - $quarter}] $channel_low [expr {$middle_x + $quarter}] $channel_high

# GLOBAL PLACEMENT
# Timing driven at the slow corner, with the partitions timed by their view
# and the clock tree still ideal. The placer adds no buffers of its own here:
# those would belong to no region, and it spread them into the south channel
# and over the partitions. The nets are buffered once the chains are stitched.
global_placement -timing_driven -density $placement_density -keep_resize_below_overflow 0

# The legalizer keeps every cell outside a region that it does not belong to,
# which would push the buffers of later repairs out of the column. The
# regions have served once the cells stand, so they go.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 7_global_place
