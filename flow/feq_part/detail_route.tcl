source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../common/reports.tcl

set ::clock_tree_built 1
load_stage 11_global_route {ss ff}
set_propagated_clock [all_clocks]

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc [report_file route_drc.rpt] -verbose 1

# CHECKS
# The router's markers left after its last pass are counted into the stage
# report. Opens and shorts are judged at sign-off.
set channel [open [report_file route_drc.rpt]]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel

save_stage 12_detail_route

# TIMING ON EXTRACTED WIRES
# Extraction comes after the checkpoint, since it drops the router's patches.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
report_clock_tree [report_file route_clock_tree_extracted.rpt]
report_stage_timing detail_route

set channel [open [report_file detail_route_summary.rpt] w]
puts $channel "router violations $violations"
close $channel
if {$violations > 0} {
  puts "detailed route left $violations violations, listed in [report_file route_drc.rpt]"
}
