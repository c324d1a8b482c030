source [file join [file dirname [info script]] slack_table.tcl]

# INPUTS
# Files of the hand-off folder and the kit's Liberty alone: this timer reads
# no LEF, and the partition's instances at the top link to its Liberty view.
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
foreach input $inputs {
  if {![file exists $input]} {
    error "missing input $input"
  }
}
file mkdir [file dirname $table]

# LIBRARIES
# As in the layout tool's read-back: the SRAMs' typical view at both corners,
# and the older date where the kit holds two of one library. This timer's
# define_corners makes one scene a corner, which worst_slack names by -scene.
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

# SLACK TABLE
# The layout tool's table format, from the same properties. This timer gives
# a port that reaches no timing check the slack of its arrival against a
# required time of zero (an unconnected bus bit, or scan_en held by case
# analysis), where the layout tool gives none. Such a port is written INF
# once a path search from or to it finds no path at either corner.
proc constrained {port direction} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $side $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
  return [expr {[llength $paths] > 0}]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# The table is renamed into place once complete, so that a session that
# stops halfway leaves no table for the comparison to read.
set channel [open $table.tmp w]
puts $channel "name\tsetup_ps\thold_ps"
puts $channel "design\t[slack_text [worst_slack -max -scene ss]]\t[slack_text [worst_slack -min -scene ff]]"
set ports 0
set unconstrained {}
foreach name [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  set port [get_ports $name]
  set direction [get_property $port direction]
  if {$name in $clock_ports || $direction ni {input output}} {
    continue
  }
  if {[constrained $port $direction]} {
    set setup [slack_text [get_property $port slack_max]]
    set hold [slack_text [get_property $port slack_min]]
  } else {
    set setup INF
    set hold INF
    lappend unconstrained $name
  }
  puts $channel "port $name\t$setup\t$hold"
  incr ports
}
close $channel
file rename -force $table.tmp $table
puts "hand-off timing $level $mode in sta: figures of $ports ports in $table"
puts "ports without a timed path, written INF: [llength $unconstrained] [lrange $unconstrained 0 9]"
