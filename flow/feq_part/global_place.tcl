source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl

load_stage 6_scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT REGISTERS
# Every port is registered inside the partition. The registers that take an
# input port, or drive an output port, through at most two gates are held in
# a strip along the east edge, so that the paths to the top stay short and
# alike in every partition. The clock and the scan ports are left out.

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
          lappend found {*}[registers_behind [$output getNet] [expr {$depth - 1}]]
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
          lappend found {*}[registers_before [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

set port_registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^(clk|scan_)} [$bterm getName]]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend port_registers {*}[registers_behind $net 2]
  } else {
    lappend port_registers {*}[registers_before $net 2]
  }
}
set port_registers [lsort -unique $port_registers]

set core [$block getCoreArea]
set strip [odb::dbRegion_create $block port_registers]
$strip setRegionType INCLUSIVE
odb::dbBox_create $strip [expr {[$core xMax] - round($port_strip_width * $dbu)}] [$core yMin] [$core xMax] [$core yMax]
foreach inst $port_registers {
  $strip addInst $inst
}
puts "[llength $port_registers] port registers held at the east edge"

# GLOBAL PLACEMENT
# Timing driven at the slow corner against the functional clock, with the
# clock tree still ideal, at the target of config.tcl.
global_placement -timing_driven -density $placement_density

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 7_global_place
