source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl

read_libraries
read_db $build_dir/$::env(FLOW_STAGE).odb

# ABSTRACT
# The block is blocked on every layer that it uses, M1 to M9, so the chip
# routes around it; signal pins stay at the channel mouths and the south
# edge, and the supply pins are the M9 bump landings.
file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/feq_top.lef
record_runtime abstract
