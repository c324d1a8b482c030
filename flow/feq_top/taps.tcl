source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl

load_stage 3_pins

# TAPS
# Rows are cut round the partitions and SRAMs with their halos. Taps every
# 25 um keep every cell within the kit's 30 um of one. The end caps are taps
# too, so the short rows beside the SRAMs (4.4 to 8.3 um) carry a tap at each
# end and are kept: the reorder's registers stand in the channel between the
# SRAM pairs, and the strips beside them hold the cells at the partitions'
# pins.
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y \
  -row_min_width 4

set block [ord::get_db_block]
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    incr taps
  }
}
puts "placed $taps tap and end cells"

save_stage 4_taps
