source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../common/reports.tcl

# One corner a session, as for the partition's views: with several loaded,
# every arc would take the slow corner's clock to output. The constraints are
# the functional ones without the input driver.
set corner $::env(FLOW_CORNER)
set ::clock_tree_built 1
read_corner_libraries [list $corner]
read_liberty -corner $corner $::env(FLOW_PART_VIEW)
read_db $build_dir/14_fill.odb
read_spef $build_dir/14_fill.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# TIMING VIEW
file mkdir $build_dir/views
write_timing_model -corner $corner -library_name feq_top_$corner -cell_name feq_top \
  $build_dir/views/feq_top_$corner.lib
record_runtime views_$corner
