source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../common/reports.tcl

# One corner a session: with several loaded, every view would get the slow
# corner's clock to output. The constraints are those of the view's mode
# without the input driver, which the model would otherwise count into every
# arc. The functional views keep their names, which the top's flow reads.
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_VIEW_MODE)
set name [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
set ::clock_tree_built 1
load_stage 14_fill [list $corner]
read_spef $build_dir/14_fill.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# TIMING VIEW
# The model carries the clock tree's insertion delay from the clk pin to the
# registers, against which the top balances its branch to this partition.
file mkdir $build_dir/views
write_timing_model -corner $corner -library_name feq_part_$name -cell_name feq_part \
  $build_dir/views/feq_part_$name.lib
report_clock_tree [report_file views_${name}_clock_tree.rpt]
record_runtime views_$name
