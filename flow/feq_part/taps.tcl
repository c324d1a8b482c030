source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl

load_stage 3_pins

# TAPS
# The kit wants every cell within 30 um of a tap along both wells. The taps
# stand in a checkerboard, 40 um apart in each row and shifted by half in the
# next, so no cell is more than 20 um from a tap in its own row. Rows are cut
# round the macros with their halos first, and pieces under 14 um, which would
# carry no tap, are dropped.
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 20 \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y \
  -row_min_width 14

set block [ord::get_db_block]
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    incr taps
  }
}
puts "placed $taps tap and end cells"

save_stage 4_taps
