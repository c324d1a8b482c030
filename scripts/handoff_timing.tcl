source [file join [file dirname [info script]] slack_table.tcl]

# INPUTS
# Only files of the hand-off folder, with the kit's cells and SRAMs.
set level    $::env(TIMING_LEVEL)
set mode     $::env(TIMING_MODE)
set root     $::env(TIMING_HANDOFF)
set table    $::env(TIMING_TABLE)
set platform $::env(FLOW_HOME)/platforms/asap7
set corners  {ss ff}
set netlist  $root/$level/$level.v
set sdc      $root/$level/${level}_$mode.sdc
set inputs   [list $netlist $sdc]
foreach corner $corners {
  lappend inputs $root/$level/${level}_$corner.spef
  if {$level eq "feq_top"} {
    lappend inputs $root/feq_part/feq_part_$corner.lib
  }
}
if {$level eq "feq_top"} {
  lappend inputs $root/feq_part/feq_part.lef
}
foreach input $inputs {
  if {![file exists $input]} {
    error "missing input $input"
  }
}
file mkdir [file dirname $table]

# LIBRARIES
# The SRAMs have only their typical view, which stands in at both corners;
# where the kit holds two dates of one library, the older one is read.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
if {$level eq "feq_top"} {
  read_lef $root/feq_part/feq_part.lef
}
define_corners {*}$corners
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]]
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_128x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
  if {$level eq "feq_top"} {
    read_liberty -corner $corner $root/feq_part/feq_part_$corner.lib
  }
}

# DESIGN
read_verilog $netlist
link_design $level
foreach corner $corners {
  read_spef -corner $corner $root/$level/${level}_$corner.spef
}
read_sdc $sdc

set ports [write_slack_table $table]
puts "hand-off timing $level $mode: figures of $ports ports in $table"
