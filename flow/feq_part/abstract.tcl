source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl

load_stage 14_fill

# ABSTRACT
# Every layer that the partition uses, M1 to M6, is blocked over the whole
# outline, so the top routes over it on M7 alone. Signal pins stay on M4 at
# the east edge and the supply pins on the M6 straps.
file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/feq_part.lef
record_runtime abstract
