source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../common/reports.tcl
source [file dirname [info script]]/levels.tcl

set ::clock_tree_built 1
load_stage 11_global_route {ss ff}
read_partition_views
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc [report_file route_drc.rpt] -verbose 1

# The router's report holds the violations left at its end.
set channel [open [report_file route_drc.rpt]]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel

save_stage 12_detail_route

# TIMING ON EXTRACTED WIRES
# Extraction comes after the checkpoint, since it drops the router's patches.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $build_dir/12_detail_route.spef
read_spef $build_dir/12_detail_route.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_clock_groups [report_file route_clock_groups_extracted.rpt] [clock_groups]
report_stage_timing detail_route

set channel [open [report_file detail_route_summary.rpt] w]
puts $channel "router violations $violations"
close $channel
if {$violations > 0} {
  puts "detailed route left $violations violations, listed in [report_file route_drc.rpt]"
}
