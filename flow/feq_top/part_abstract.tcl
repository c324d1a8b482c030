source [file dirname [info script]]/../common/setup.tcl

# PLACED PARTITION
# The top places against the partition as it stands after detailed placement,
# until its routed views exist. Only the slow corner is loaded, so the timing
# view carries that corner's delays alone.
read_libraries
read_db $::env(FLOW_PART_DB)

# VIEW CONSTRAINTS
# The timing model would count the driving cell of the clock port into every
# arc, so the partition's constraints are read without set_driving_cell.
set view_sdc $build_dir/feq_part_views.sdc
set source [open $sdc_file]
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $view_sdc
set_layout_parasitics
estimate_parasitics -placement

# VIEWS
# The LEF blocks every layer that the partition uses over its whole outline,
# so the top routes over it on M7 alone.
write_abstract_lef -bloat_occupied_layers $build_dir/feq_part.lef
write_timing_model -library_name feq_part_ss -cell_name feq_part $build_dir/feq_part_ss.lib

record_runtime part_abstract
