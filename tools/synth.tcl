set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT)
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir   $::env(FLOW_HOME)/platforms/asap7/lef

# LIBRARIES
# LVT is read first as the main threshold. The SRAM views come last, because
# the first file read sets the time unit.
set vt_tags {LVT L RVT R SLVT SL}
foreach {vt tag} $vt_tags {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach {vt tag} $vt_tags {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_128x64.lef
read_lef $lef_dir/fakeregfile_128x64.lef

# CELLS
# DFFHQx4 has no scan twin, and the scan flops and clock gates are only
# placed by hand or by the scan swap in layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL* *DFFASRHQN*}
set_thread_count $::env(SYNTH_THREADS)

# SOURCES
foreach box $::env(SYNTH_BLACKBOX) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_RTL)

# RULES
set_design_rules -same_polarity -keep_cells
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesis keeps no margin of its own, and layout loses time to the scan
# flops (slower clock to output, longer setup) and to real wires. A late
# derate 5% over the constraints' own leaves that room.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_memories > $out_dir/memories.rpt
write_register_record $out_dir/registers.tsv
