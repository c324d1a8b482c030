# INPUTS
set level   $::env(VIEW_LEVEL)
set side    $::env(VIEW_SIDE)
set corner  $::env(VIEW_CORNER)
set lib     $::env(VIEW_LIB)
set sdc     $::env(VIEW_SDC)
set table   $::env(VIEW_TABLE)
set platform $::env(FLOW_HOME)/platforms/asap7
foreach input [list $lib $sdc] {
  if {![file exists $input]} {
    error "missing input $input"
  }
}
file mkdir [file dirname $table]

# VIEW PINS
# Direction, clock flag and the clocks of its arcs for every pin of the view,
# read from the Liberty text.
proc read_view_pins {file} {
  set channel [open $file]
  set pins [dict create]
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(bus|pg_pin)\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      dict set pins $pin [dict create direction "" clock 0 clocks {}]
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
      dict set pins $pin direction $direction
    } elseif {[regexp {^\s*clock : true;} $line]} {
      dict set pins $pin clock 1
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
      set clocks [dict get $pins $pin clocks]
      if {$related ni $clocks} {
        dict set pins $pin clocks [concat $clocks [list $related]]
      }
    }
  }
  close $channel
  if {![dict size $pins]} {
    error "$file has no pin"
  }
  return $pins
}

set pins [read_view_pins $lib]
set clock_ports {}
dict for {pin facts} $pins {
  if {[dict get $facts clock]} {
    lappend clock_ports $pin
  }
}

# DESIGN
# The routed side is the level's database with its parasitics at this corner,
# the top with the partition's view of the same corner. The view side is the
# view alone, in a wrapper whose ports meet its pins.
if {$side eq "routed"} {
  source [file join [file dirname [info script]] .. flow common setup.tcl]
  read_corner_libraries [list $corner]
  if {$level eq "feq_top"} {
    read_liberty -corner $corner $::env(VIEW_PART_LIB)
  }
  read_db $::env(VIEW_DB)
  read_spef $::env(VIEW_SPEF)
} else {
  set buses [dict create]
  dict for {pin facts} $pins {
    if {[regexp {^(\w+)\[(\d+)\]$} $pin -> base bit]} {
      dict lappend buses $base $bit
      dict set directions $base [dict get $facts direction]
    } else {
      dict set buses $pin {}
      dict set directions $pin [dict get $facts direction]
    }
  }
  set wrapper [file rootname $table].v
  set channel [open $wrapper w]
  puts $channel "module ${level}_view ([join [dict keys $buses] {, }]);"
  dict for {base bits} $buses {
    set range [expr {$bits eq {} ? "" : "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "}]
    puts $channel "  [dict get $directions $base] $range$base;"
  }
  puts $channel "  $level u_view ([join [lmap base [dict keys $buses] {string cat .$base ($base)}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $::env(VIEW_LEF)
  read_liberty $lib
  read_verilog $wrapper
  link_design ${level}_view
}

# CONSTRAINTS
# The view's own constraints without port budgets or uncertainty, so that
# each port's figure is the arc itself. Both sides keep the derates, as the
# top does where it reads the view: the view's clock to output is written
# without them, its setup and hold figures with them.
set channel [open $sdc]
set kept {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(source|set_input_delay|set_output_delay|set_clock_uncertainty)\M|at_mean_arrival} $line]} {
    continue
  }
  lappend kept $line
}
close $channel
set check_sdc [file rootname $table].sdc
set channel [open $check_sdc w]
puts $channel [join $kept \n]
close $channel
set ::clock_tree_built 1
read_sdc $check_sdc
set_propagated_clock [all_clocks]

# Every port gets a zero delay against each clock of its arcs; a port
# without arcs gets one against every clock, so that a path the view left
# out still shows.
set all_clock_names [lmap clock [all_clocks] {get_name $clock}]
set checked [dict create]
dict for {pin facts} $pins {
  if {[dict get $facts clock] || [dict get $facts direction] ni {input output}} {
    continue
  }
  set clocks [dict get $facts clocks]
  if {$clocks eq {}} {
    set clocks $all_clock_names
  }
  set port [get_ports $pin]
  set add {}
  foreach clock $clocks {
    if {[dict get $facts direction] eq "input"} {
      set_input_delay 0 -clock $clock {*}$add $port
    } else {
      set_output_delay 0 -clock $clock {*}$add $port
    }
    set add -add_delay
  }
  dict set checked $pin $clocks
}

# PORT FIGURES
# From the worst path of each port and clock, launched and captured by that
# clock: an input's setup figure is the period less the slack and its hold
# figure the negative hold slack; an output's clock to output is the period
# less the setup slack, and at least the hold slack.
proc worst_path {side clock args} {
  set worst {}
  foreach path [find_timing_paths {*}$args -path_delay $side -group_path_count 1000 -endpoint_path_count 4 \
      -sort_by_slack] {
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    if {$launch eq "" || $capture eq "" || [get_name $launch] ne $clock || [get_name $capture] ne $clock} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

set channel [open $table w]
puts $channel "port\tclock\tkind\tps\tpath"
dict for {pin clocks} $checked {
  set port [get_ports $pin]
  set input [expr {[dict get $pins $pin direction] eq "input"}]
  foreach clock $clocks {
    set period [get_property [get_clocks $clock] period]
    if {$input} {
      set late [worst_path max $clock -from $port]
      set early [worst_path min $clock -from $port]
      set figures [list setup $late [expr {$late eq {} ? {} : $period - [lindex $late 0]}] \
        hold $early [expr {$early eq {} ? {} : -[lindex $early 0]}]]
    } else {
      set late [worst_path max $clock -to $port]
      set early [worst_path min $clock -to $port]
      set figures [list clock_to_output_max $late [expr {$late eq {} ? {} : $period - [lindex $late 0]}] \
        clock_to_output_min $early [expr {$early eq {} ? {} : [lindex $early 0]}]]
    }
    foreach {kind path value} $figures {
      if {$value eq {}} {
        continue
      }
      set from [expr {$input ? [lindex $path 1] : "from $clock"}]
      puts $channel [format "%s\t%s\t%s\t%.2f\t%s" $pin $clock $kind $value $from]
    }
  }
}
close $channel
puts "view timing $level $side $corner: [dict size $checked] ports to $table"
