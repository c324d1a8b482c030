# REGISTER-FILE PARTITION (RELEASE 1.7)
# Settings of feq_part_rf, read by flow/feq_part/config.tcl after the
# release's defaults (make variable PART_SETTINGS). The macro placement is
# flow/rf/part_macros.tcl.

# OUTLINE
# Release 1.5's cells and taps (about 4,754 um2) fill 55.5% of its free rows.
# The eight register files take 2,247 um2 against 2,729 um2, and their longer
# pin edges widen the keep-outs, so the same row density needs about 11,850
# um2. The height stays at 82.08 um (38 x 2.16 um), so the top's channels
# and the inner edge's pin pattern stay; the width is the most sites under
# 11,850 um2: 2,673 sites, 144.342 um, 11,847.6 um2.
set core_sites   2673
set core_width   [expr {$core_sites * $site_width}]
set target_utilization 0.59

# MACROS
# Each register file is 8.36 x 33.6 um, 125 rows with its rounding, so a
# stack of two with their halos takes 254 of the 304 rows. West to east: the
# column stack against the west edge, the two coefficient banks about the
# channel that holds the bank select and the equalizer, and the delay stack
# against the second bank's halo, pins east toward the rotator and the port
# strip. The first bank's x sets the split between the outer half and the
# rest.
set coef_bank_x       70.416
set coef_channel      18.36
set delay_gap         2.16
set mask_ties         2

# PIN KEEP-OUTS
# A strip beyond the halo and end cells along each pin edge stays free of
# cells. At release 1.5's 2.16 um the eight register files' halos, keep-outs
# and the rows too short for a tap took 1,193 um2 on the first floorplan
# (release 1.5: 948 um2), which leaves the free rows at 56.5% for release
# 1.5's cells. The pins stand 6.3 to the um along the edge, as the SRAM's did,
# and release 1.5's map at global route showed no crowding at any pin edge,
# so the strip narrows to 1.62 um (three row pairs' worth of M3 tracks less)
# and the rows come back to release 1.5's density.
set pin_keepout       1.62

# PLACEMENT
# The free rows are filled to about release 1.5's 55.5%, so its target stays.
set placement_density 0.70

# HOLD
# The chains stay grouped by clock gate and the macros' gates take their
# clock one stage higher, as in release 1.5.
set scan_order gate
set sram_clock_lift 1

# GLOBAL ROUTE
# Release 1.5's reserves and port strip.
set route_adjustments {M2 0.25 M3 0.25 M4 0.20 M5 0.15 M6 0.0}
set port_strip_width 12.96

# MARGIN AND RECOVERY
# As in release 1.5: repair after global routing aims above the 30 ps floor
# so that the first top reads an unrecovered partition with room, and
# recovery stops at the floor.
set cts_setup_margin     10
set route_setup_margin   30
set recover_setup_target 32
set recover_size_target  40
set recover_final_target 30
