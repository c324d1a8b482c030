# INPUTS
set corner   $::env(FLAT_CORNER)
set mode     $::env(FLAT_MODE)
set out_dir  $::env(FLAT_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set part_netlist $::env(FLAT_PART_NETLIST)
set part_spef    $::env(FLAT_PART_SPEF)
set top_netlist  $::env(FLAT_TOP_NETLIST)
set top_spef     $::env(FLAT_TOP_SPEF)
set sdc_file     $::env(FLAT_[string toupper $mode]_SDC)
set part_instances {u_part0 u_part1 u_part2 u_part3}

foreach input [list $part_netlist $part_spef $top_netlist $top_spef $sdc_file] {
  if {![file exists $input]} {
    error "missing input $input"
  }
}
file mkdir $out_dir

# One item a line, PASS, FAIL or NOTE, to the screen and to the session's item file.
set items [open $out_dir/${mode}_$corner.items w]
proc item {verdict text} {
  puts "$verdict $text"
  puts $::items "$verdict $text"
  flush $::items
}

# LIBRARIES
# One corner a session. The SRAMs have only their typical view, which stands
# in at every corner; where the kit holds two dates of one library, the older
# one is read, as in the flow.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
set tag [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# NETLISTS
read_verilog $part_netlist
read_verilog $top_netlist
link_design -hier feq_top

# PARASITICS
read_spef $top_spef
foreach instance $part_instances {
  read_spef -path $instance $part_spef
}

# Every driver whose net has a load must be annotated in full; unloaded
# outputs (the unused SRAM read bits, adder carries) carry no parasitics.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} $text \
    -> unannotated listed partial partial_listed]} {
  error "report_parasitic_annotation gave no count of unannotated drivers"
}
if {$partial} {
  error "$partial drivers are annotated in part, such as [string trim [lindex [split [string trim $partial_listed] \n] 0]]"
}
set listed [lsearch -all -inline -regexp [split $listed \n] {^ \S}]
if {[llength $listed] != $unannotated} {
  error "report_parasitic_annotation counted $unannotated unannotated drivers and listed [llength $listed]"
}
set loaded {}
foreach line $listed {
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [string map {\\ {}} [get_full_name $pin]] ne [string map {\\ {}} $name]} {
    error "unannotated driver $name not found in the netlist"
  }
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      lappend loaded [get_full_name $pin]
      break
    }
  }
  $edges finish
}
if {[llength $loaded]} {
  error "[llength $loaded] loaded drivers have no parasitics, such as [lindex $loaded 0]"
}

# CONSTRAINTS
# The top's constraints of the mode. The partitions' register files have only
# a typical view as well, and get the 10% derate of the partition's own
# constraints.
set ::clock_tree_built 1
read_sdc $sdc_file
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_propagated_clock [all_clocks]
