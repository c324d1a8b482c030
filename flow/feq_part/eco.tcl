source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../common/reports.tcl
source [file dirname [info script]]/../common/eco.tcl
source [file dirname [info script]]/../common/recover.tcl

set ::clock_tree_built 1
load_stage 12_detail_route {ss ff}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

if {[recover_enabled]} {
  recover_stage
}
eco_stage

save_stage 13_eco
