source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../common/reports.tcl

# One corner a session, as for the partition's views: with several loaded,
# every arc would take the slow corner's clock to output. The constraints are
# those of the view's mode without the input driver, and the partitions are
# read by their views of the same mode and corner. The final stage is that
# of the build folder, the released top's or an ECO's.
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_VIEW_MODE)
set stage $::env(FLOW_STAGE)
set name [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
set ::clock_tree_built 1
read_corner_libraries [list $corner]
read_liberty -corner $corner $::env(FLOW_PART_VIEW)
read_db $build_dir/$stage.odb
read_spef $build_dir/$stage.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# TIMING VIEW
file mkdir $build_dir/views
write_timing_model -corner $corner -library_name feq_top_$name -cell_name feq_top \
  $build_dir/views/feq_top_$name.lib
record_runtime views_$name
