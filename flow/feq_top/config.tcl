# OUTLINE
# The partitions come from their own LEF. Every y that holds a partition or an
# SRAM is a multiple of 2.16 um, so that rows (0.27 um) and the M4 tracks
# (0.048 um) of their pins line up with the top's. The east partitions and the
# SRAMs stand at a multiple of 0.432 um in x, common to the sites and the M5
# tracks, so the column is at least the width given here.
set y_grid         2.16
set x_grid         0.432
set south_channel  6.48
set channel_max    12.0
set north_margin   2.16
set column_width   59.184

# LAYERS
set signal_layers  M2-M7
set clock_layers   M4-M7
set pin_layers_ew  {M4 M6}
# South pins stay on M5. On M7 they lay under the grid's M7 straps, whose
# cut-backs left the router no way in.
set pin_layers_ns  {M5}

# HALOS
# Rows stop 1.08 um (two row pairs) from a partition or an SRAM, which leaves
# room to reach their M4 pins.
set macro_halo_x   1.08
set macro_halo_y   1.08

# REORDER SRAMS
# Each bank is a 2 x 2 block: its west pair stands MY and its east pair R0, so
# that all pins face a channel in the block's middle, where the reorder's
# registers sit. The blocks keep a strip free along the east partitions' pins,
# and the two macros of a pair stand apart, since the pins at a macro's top
# edge come too near the obstruction of one abutting it.
set sram_channel   8.64
set east_strip     6.48
set bank_gap       2.16
set stack_gap      2.16

# GRID
# M7 straps of 0.544 um every 2.7 um for each net (40% of the layer) take the
# partitions' M6 pins at every crossing. M8 and M9 carry 2 um straps, the
# widest M8 allows, 1 um apart (67% of each layer).
set m7_pitch       2.7
set m7_offset      1.0
set m5_offset      0.6
set mesh_width     2.0
set mesh_spacing   1.0

# BUMPS
# A checkerboard of VDD and VSS on a 50 um pitch, centred on the die, each
# landing a 16 um square on M9.
set bump_pitch     50.0
set bump_size      16.0

# PLACEMENT
# The stream's port registers stand in the first 12.96 um of the west and
# east channels, at their mouths. The column's rows beside the SRAMs hold the
# top's other cells at about 31%, so the placer's target only keeps each unit
# together.
set mouth_length      12.96
set placement_density 0.60

# SPARE CELLS
# Used only in a build with spares. Groups stand on a grid of spare_pitch um
# over the column and the mouths, so no site there lies farther than
# spare_reach from one, with extra groups about the APB, the common-phase
# unit and the reorder control. The groups are placed to the design reach,
# which leaves room for legalization. The groups nearest the APB logic hold
# an apb_clk flop.
set spare_pitch        20.0
set spare_reach        15.0
set spare_design_reach 13.5
set spare_area_band    {0.5 3.0}
set spare_units        {u_apb.* 1 u_cpe.* 1 u_reorder.* 1}
set spare_apb_logic    {u_apb.*}
set spare_apb_groups   2

# The next metal fix changes the stage 21 phasor register, the column's
# input stage and the APB read data. Within spare_dense_reach of those cells
# the grid is spare_dense_factor times finer, and within spare_eco_reach the
# groups must hold spare_eco_need cells of each kind named: twice what the
# hand-made ECO 2 patch uses (10 flops, 56 gates).
set spare_eco_cells    {u_cpe.phasor_[xy]_* u_top_in.part_valid* u_top_in.part_sym* u_top_in.part_train* u_apb.read_*}
set spare_dense_factor 2
set spare_dense_reach  10.0
set spare_eco_reach    30.0
set spare_eco_need     {flop 20 nand2 22 nor2 22 inv 28 buf 4 aoi22 12 oai22 14 xor2 10}

# POWER RECOVERY
# Used only in a build with FLOW_RECOVER=power. Cells timed one at a time
# lost 1.5 ps more along shared paths, and the resized cells' routes took up
# to 6 ps from their neighbours in trials, so both targets stand above the
# final one, at which closure takes changes back. That leaves 2 ps above the
# release's 20 ps goal for the sign-off's extraction and the flat check.
# Hold is held where the post-route repair would otherwise pad it again, and
# slews far under the 320 ps limit, which smaller drivers on the top's long
# nets broke in a trial (1,452 buffers from the limit repair after it).
# A net over the libraries' 320 ps slew limit after routing gets a stronger
# driver instead of the limit repair.
set recover_setup_target 24
set recover_size_target  32
set recover_final_target 22
set recover_size_fanout  2
set recover_hold_floor   5
set recover_slew_cap     80
set recover_slew_limit   320

# PARTITION TARGET
# The partitions' utilization target, which the top's reports quote.
set part_target_utilization 0.53

# SCAN AND REPAIR
# Scan chains follow the placement (place) or group the flops by their clock
# gate within it (gate). The setup margins are those of the repair after the
# tree and after global routing.
set scan_order         place
set cts_setup_margin   10
set route_setup_margin 10

# SETTINGS OF A DERIVATIVE
# A derivative names a file of its own settings, which replace the defaults
# above (FLOW_SETTINGS, from the make variable TOP_SETTINGS).
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
