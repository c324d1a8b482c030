source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl

load_stage 13_eco

# PLACEMENT BLOCKAGES
# The SRAM pin keep-outs and the channels between SRAMs have served their
# purpose once the wires are in, and the rows under them must be filled too.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# FILLER CELLS
# Every free site gets a filler of its neighbours' threshold, so that each
# row's wells and implants run through to a tap. Decap cells are left out,
# since cells added after routing can break spacing to the wires above them.
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name [report_file fill_placement_faults.rpt]
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [report_file final_grid_$net.rpt]
}

save_stage 14_fill

# NETLIST
# Taps and fillers carry no logic and have no timing view.
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $build_dir/14_fill.v
