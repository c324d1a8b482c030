# OUTLINE
# Core and die coincide. The height is a whole number of row pairs (0.54 um)
# and the width a whole number of sites (0.054 um). The width gives 53% of
# cells, taps and macros over the core in the routed partition at RTL freeze:
# 7,528 um2 there (4,727 of cells with scan, tree and hold buffers, 73 of
# taps, 2,729 of macros) needs 173.07 um at 82.08 um.
set site_width   0.054
set row_height   0.27
set core_rows    304
set core_sites   3205
set core_width   [expr {$core_sites * $site_width}]
set core_height  [expr {$core_rows * $row_height}]
set target_utilization 0.53

# LAYERS
set signal_layers M2-M6
set clock_layers  M4-M6
set pin_layer     M4

# MACROS
# Halos are whole rows in y, and about a site multiple in x.
set macro_halo_x 1.08
set macro_halo_y 1.08

# SPARE CELLS
# Used only in a build with spares. Groups stand on a grid of spare_pitch um
# over the core, so no site lies farther than spare_reach from one. The
# groups are placed to the design reach, which leaves room for legalization.
set spare_pitch        18.0
set spare_dense_factor 2
set spare_reach        15.0
set spare_design_reach 13.5
set spare_area_band    {0.5 3.0}
set spare_units        {}
set spare_apb_logic    {}
set spare_apb_groups   0
set spare_eco_cells    {}
set spare_dense_reach  0.0
set spare_eco_reach    30.0
set spare_eco_need     {}
set spare_slew_margin  20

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

# PLACEMENT, SCAN AND REPAIR
# The coefficient banks stand from coef_bank_x, or from the core's middle
# where it is empty. The free rows hold the cells at about 47%; a placement
# target of 0.6 keeps each unit's logic together and leaves room for the
# clock tree and repair. The port registers stand in a strip of
# port_strip_width along the east edge. Scan chains follow the placement
# (place) or group the flops by their clock gate within it (gate). The clock
# gates of the SRAMs may take their clock sram_clock_lift stages higher in
# the tree. The setup margins are those of the repair after the tree and
# after global routing, which holds back route_adjustments of each layer's
# tracks for the detailed router.
set coef_bank_x        {}
set placement_density  0.60
set port_strip_width   10.8
set scan_order         place
set sram_clock_lift    0
set cts_setup_margin   10
set route_setup_margin 15
set route_adjustments  {M2 0.30 M3 0.25 M4 0.25 M5 0.15 M6 0.0}

# SETTINGS OF A DERIVATIVE
# A derivative names a file of its own settings, which replace the defaults
# above (FLOW_SETTINGS, from the make variable PART_SETTINGS).
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
