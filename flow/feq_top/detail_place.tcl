source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl

load_stage 8_scan_stitch
read_liberty $::env(FLOW_PART_LIB)

# LEGALIZATION
detailed_placement
optimize_mirroring
improve_placement
check_placement -verbose -report_file_name [report_file placement_faults.rpt]
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [report_file placed_grid_$net.rpt]
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 9_detail_place
