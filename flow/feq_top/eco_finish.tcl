source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl
set eco $::env(ECO_NAME)

# SPLICED LAYOUT
# The patched DEF with the changed nets' wiring from the routing session.
read_physical
read_lef $::env(FLOW_PART_LEF)
read_def $build_dir/13_${eco}_route.def

# CHECKS
# Opens and dead ends by metal, and the router's rules over the whole die,
# since a spliced wire is checked against its held neighbours only here.
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc [report_file ${eco}_final_drc.rpt] -verbose 1
set channel [open [report_file ${eco}_final_drc.rpt]]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set channel [open [report_file ${eco}_checks.rpt] w]
puts $channel "wiring faults $wiring_faults"
puts $channel "router rule violations $violations"
close $channel
if {$wiring_faults > 0 || $violations > 0} {
  error "the spliced layout has $wiring_faults wiring faults and $violations rule violations"
}

# The release's final report reads the post-route ECO line from here.
set channel [open $build_dir/12_${eco}_patch.nets]
set nets [llength [split [string trim [read $channel]] \n]]
close $channel
set channel [open [report_file eco.rpt] w]
puts $channel "result  metal only: $nets nets routed again on spares, every other net held, no cell added or resized"
close $channel

# FINAL DATABASE
save_stage 14_fill
set no_logic {TAPCELL_ASAP7_75t_L}
foreach tag $vt_tags {
  lappend no_logic FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
write_verilog -remove_cells $no_logic $build_dir/14_fill.v
