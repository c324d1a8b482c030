source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../common/reports.tcl
source [file dirname [info script]]/../common/shift_hold.tcl

set ::clock_tree_built 1
load_stage 10_cts {ss ff}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# LAYERS
# Signals stay on M2 to M6, the partition's top signal layer; the tree's
# trunk keeps to M4 to M6. M4 and below are blocked over the SRAMs, so every
# horizontal wire that crosses an SRAM column runs on M6 between the supply
# straps, which are already taken out of its capacity. M6 therefore keeps its
# whole capacity, M5 most of it, and the cell pins' layers give the most.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# REGISTER FILE OBSTRUCTION
# The register file's LEF stops its M4 obstruction 0.1 um short of either
# edge, where the SRAM's own obstruction reaches the edge. The router then
# takes the strip between the pins and the M4 supply bars for free track and
# drops vias on the pins whose enclosure breaks spacing to the bars. The
# strips are added to the macro's obstruction in this database, as the SRAM
# has it; pins, size and supply bars stay as the LEF gives them.
set m4 [[ord::get_db_tech] findLayer M4]
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  if {![$master isBlock]} {
    continue
  }
  set strips {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne $m4} {
      continue
    }
    if {[$box xMin] > 0} {
      lappend strips [list 0 [$box xMin]]
    }
    if {[$box xMax] < [$master getWidth]} {
      lappend strips [list [$box xMax] [$master getWidth]]
    }
  }
  foreach strip $strips {
    lassign $strip from to
    odb::dbBox_create $master $m4 $from 0 $to [$master getHeight]
  }
  if {$strips ne {}} {
    puts "[$master getName]: M4 obstruction extended to the edges"
  }
}

# GLOBAL ROUTE
# tee runs its command as a list, without substitution.
tee -variable first_route [list global_route -congestion_report_file [report_file route_congestion.rpt] -verbose]
estimate_parasitics -global_routing

# The mean clock arrival that the port budgets follow is taken again on the
# routed wires.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_stage_timing global_route_before_repair

# REPAIR
# The whole design is routed again afterwards, which takes seconds here and
# leaves no overflow that an incremental update would keep.
set setup_margin $route_setup_margin
set hold_margin 10
repair_design -slew_margin 10 -cap_margin 10
if {[spares_enabled]} {
  # The spare flops' SE pins load the scan enable's tree, whose last stages
  # then reached 326 ps at SS on sign-off's extraction against the 320 ps
  # limit. Under case analysis the tree carries no slew, so the repair runs
  # once more without it, and the constraints are read again.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $spare_slew_margin -cap_margin 10
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}
repair_timing -setup -setup_margin $setup_margin -skip_remap
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold global_route $hold_margin
detailed_placement
check_placement -verbose -report_file_name [report_file route_placement_faults.rpt]
tee -variable final_route \
  [list global_route -congestion_report_file [report_file route_congestion_repaired.rpt] -verbose]

# ANTENNAS
# The kit's LEF has no antenna rules, so the check must come out clean.
set antenna_faults [check_antennas -report_file [report_file route_antennas.rpt]]
if {$antenna_faults > 0} {
  error "$antenna_faults antenna faults after global route"
}

estimate_parasitics -global_routing
report_clock_tree [report_file route_clock_tree.rpt]
report_stage_timing global_route

set channel [open [report_file global_route_summary.rpt] w]
puts $channel "overflow before repair [route_overflow $first_route]"
puts $channel "overflow after repair  [route_overflow $final_route]"
close $channel

save_stage 11_global_route
