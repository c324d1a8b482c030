# COMPACT PARTITION (RELEASE 1.5)
# Settings of feq_part_compact, read by flow/feq_part/config.tcl after the
# release's defaults (make variable PART_SETTINGS).

# OUTLINE
# Cells, taps and macros at 62% of the core: release 1.4's 7,589 um2 needs
# about 12,240 um2. The height stays at 82.08 um (38 x 2.16 um), so the top's
# channels stay at 10.8 um and the inner edge keeps its length and the pin
# pattern of the release; the width is the most sites under 12,250 um2:
# 2,763 sites, 149.202 um, 12,246.5 um2.
set core_sites   2763
set core_width   [expr {$core_sites * $site_width}]
set target_utilization 0.62

# MACROS
# The data flow sets the split of the core about the coefficient banks. West
# of them the column SRAMs, the averaging and the inversion hold 2,711 um2 of
# release 1.4's cells and taps; the channel between the banks holds the bank
# select, the coefficient register and the equalizer (1,008 um2); east of
# them the pilot, rotation, input and port registers hold 1,143 um2. With the
# channel kept at 18.36 um, the west and east regions get the same density
# when the first bank stands at about 71.5 um (west 4,865 um2 of free rows,
# east 2,052 um2, both 55.7%), against the core's middle at 74.6 um.
set coef_bank_x 71.5

# PLACEMENT
# The cells and taps fill about 56.7% of the free rows (55.8% with the hold
# buffers capped), against 46.2% in release 1.4, whose target of 0.60 stood
# 13 points above that. The same headroom gives 0.70.
set placement_density 0.70

# HOLD
# Release 1.4's 2,570 hold buffers split into 1,294 on scan paths (1,098 of
# them between gated subtrees), 513 into flops' D and 695 into SRAMs, whose
# inputs ask 50 ps of hold (scripts/hold_split.py). Chains grouped by clock
# gate within the placement leave a shift path between subtrees only at a
# group's end. The SRAMs' clock gates take their clock one stage higher in the
# tree, which brings the SRAMs' edge about 9 ps earlier at SS and 7 ps at FF.
set scan_order gate
set sram_clock_lift 1

# GLOBAL ROUTE
# With the release's reserves the global router left 2 to 5 tracks over the
# adjusted capacity on M6 at the port strip's west edge beside the
# cpe_phasor pins (x 138.5 um, y 49 to 54 um), where the input buffers of
# those pins stand, and the detailed router then found room. A placement
# target of 0.66 or 0.68, the banks 2.2 um further west and a strip of 12.96
# or 15.12 um each left 1 to 3 tracks, and holding back 0.05 less of the
# horizontal M2 and M4 closed it until the hold repair padded the inputs for
# a sharp edge. Both together, the smaller reserve and a strip of 12.96 um,
# leave no overflow.
set route_adjustments {M2 0.25 M3 0.25 M4 0.20 M5 0.15 M6 0.0}
set port_strip_width 12.96

# MARGIN AND RECOVERY
# The partition keeps 30 ps of setup at SS on its own flow and sign-off
# figures. Repair after global routing aims above the floor, so that the
# first top reads an unrecovered partition with room, and recovery stops at
# the floor, with its two working targets above it as in release 1.4. The
# repair after the tree keeps the release's 10 ps: at 15 ps it made more
# cells fast before the hold repair, which then padded about 100 more ends.
set cts_setup_margin     10
set route_setup_margin   30
set recover_setup_target 32
set recover_size_target  40
set recover_final_target 30

# INPUT PORTS
# In the other partitions every input's loads stand within 35 um of its pin
# (release 1.7's in_valid is the farthest, at 34 um), and their timing views
# agree with the routed databases within the 2 ps that the view check allows.
# Here the setup repair left in_sym's first cell 67 um from its pin (7.8 fF on
# the port), and the view read its setup 2.11 ps under the routed database's:
# the model's table of setup against input slew is too coarse for a wire that
# long. The post-route stage gives each input whose loads stand over 40 um
# from its pin a buffer at the pin (flow/common/eco.tcl).
set eco_port_buffer_um 40

# INPUT BUDGETS
# Sign-off puts the ports' driving cell on the clock port too, and gives the
# reference pin of an input budget no common-path credit, so it reads the
# paths from the inputs up to 6 ps under the flow: part_id[1] to
# u_avg.lower_sel[5] read +28.6 ps there against +33.7 ps in the post-route
# stage. That stage times the inputs with 8 ps of guard as well and repairs
# them to the partition's 30 ps floor (flow/common/eco.tcl).
set eco_input_guard 8
set eco_input_floor 30
