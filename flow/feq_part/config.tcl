# OUTLINE
# Core and die coincide. The height is a whole number of row pairs (0.54 um)
# and the width a whole number of sites (0.054 um).
set site_width   0.054
set row_height   0.27
set core_rows    304
set core_sites   3079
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
