# COMPACT TOP (RELEASE 1.5)
# Settings of feq_top_compact, read by flow/feq_top/config.tcl after the
# release's defaults (make variable TOP_SETTINGS). The die follows from the
# partition's LEF with the release's column, channels and margins.

# PARTITION TARGET
set part_target_utilization 0.62

# GRID
# On the 357.858 um die the release's offsets put an M7 VDD strap and the
# core grid's last M5 VDD strap over the east edge's pins, where the router
# left 17 and then 14 markers, with out_data pins shorted to the straps. The
# offsets below put the east edge where release 1.4's 405.486 um die has it
# in each 2.7 um pattern: 2.2 um in for M7, between a VSS strap and the next
# VDD one, and 2.586 um in for M5.
set m7_offset 1.958
set m5_offset 1.572

# MARGIN
# The top keeps 30 ps of setup at SS without recovery. Its figure is set by
# the repair at global route, which left earlier tops between +28.6 and
# +67.7 ps from a target of 10 ps; the target stands at the floor plus the
# 10 ps that extraction and the flat check took in those runs.
set cts_setup_margin   20
set route_setup_margin 40

# DESIGN RULES IN SHIFT
# The last stages of the scan_en tree into u_top_in's part_data registers
# broke the 320 ps slew limit in shift by up to 8.6 ps, on 38 pins. Repaired
# with every net free, the post-route stage also sharpened the edges of
# 1,159 nets into or over the partitions, added 1,052 buffers and left setup
# at +8.2 ps from +64.7 ps. The repair takes the violating nets alone
# (flow/common/eco.tcl).
set eco_shift_repair_nets violating
