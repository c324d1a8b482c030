source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl

load_stage 5_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SCAN ENABLE
# The net already reaches the partitions and the clock gates' test enables.
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  error "scan_en drives nothing in the netlist"
}

# FLOP SWAP
# Each DFFHQN flop of the top becomes the SDFH flop of the same size and
# threshold, which stores the same polarity on QN. It keeps its name, so the
# equivalence check and the constraints still find it. SE goes to scan_en; SI
# is joined when the chains are stitched after placement.
set swapped 0
set area_before 0
set area_after 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} [$master getName] -> size vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  incr area_before [expr {[$master getWidth] * [$master getHeight]}]
  incr area_after [expr {[$scan_master getWidth] * [$scan_master getHeight]}]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}

# Every flop of the top's own logic has to reach a chain; clock gates and the
# partitions are left out.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]]
      && ![string match ICG* [$master getName]]} {
    error "[$inst getName] ([$master getName]) has no scan twin"
  }
}

global_connect

puts [format "swapped %d flops, cell area %.1f to %.1f um2" $swapped \
  [expr {double($area_before) / $dbu / $dbu}] [expr {double($area_after) / $dbu / $dbu}]]

save_stage 6_scan_swap
