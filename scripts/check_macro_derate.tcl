# SESSION
# Both levels flat, as the flat check reads them, or one level alone under its
# own constraints.
set session  $::env(DERATE_SESSION)
set expected $::env(DERATE_COUNT)
set platform $::env(FLOW_HOME)/platforms/asap7

if {$session eq "flat"} {
  source [file join [file dirname [info script]] flat_session.tcl]
  set label "flat $mode"
} else {
  set mode     $::env(DERATE_MODE)
  set database $::env(DERATE_DB)
  set spef     $::env(DERATE_SPEF)
  set sdc_file $::env(DERATE_SDC)
  set out_dir  $::env(DERATE_OUT)
  foreach input [list $database $spef $sdc_file] {
    if {![file exists $input]} {
      error "missing input $input"
    }
  }
  file mkdir $out_dir
  set items [open $out_dir/${session}_$mode.items w]
  proc item {verdict text} {
    puts "$verdict $text"
    puts $::items "$verdict $text"
    flush $::items
  }

  foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
      read_liberty [lindex $files 0]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

  # The top's partitions have no timing view here and stay black boxes; only
  # the top's own macros are judged.
  read_db $database
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set label "$session $mode"
}

# FACTORS
# The report gives the register file's 218 ps arc to 4 decimals, so the
# tolerance is far below the 5% between a derated macro and any other cell.
set factors {max 1.10 min 0.90}
set tolerance 0.002

# MACROS
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
set register_files 0
set others {}
foreach cell $macros {
  if {[get_property $cell ref_name] eq "fakeregfile_128x64"} {
    incr register_files
  } else {
    lappend others "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {$register_files == $expected && ![llength $others]} {
  item PASS "count $label: $register_files register files of $expected, no other macro"
} else {
  set text "count $label: $register_files register files of $expected"
  if {[llength $others]} {
    append text ", and [llength $others] other macros, such as [lindex $others 0]"
  }
  item FAIL $text
}

# ARC DELAYS
# Each output of a macro that reaches an endpoint is taken through its worst
# late and early path. The delay that the path gives the macro's arc is set
# against the arc's own delay from the delay calculation, for the output's
# edge in that path.
proc bare {name} {
  return [string map {\\ {}} $name]
}

proc path_arc {pin delay} {
  with_output_to_variable text {
    report_checks -through $pin -path_delay $delay -format full -digits 4 -no_line_splits
  }
  set wanted [bare [get_full_name $pin]]
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\(\S+\)\s*$} $line -> increment arrival edge name]
        && [bare $name] eq $wanted} {
      return [list $increment [expr {$edge eq "^" ? "rise" : "fall"}]]
    }
  }
  if {[regexp {No paths found} $text]} {
    return {}
  }
  error "no line for $wanted in its own path:\n$text"
}

proc calculated_arc {cell pin delay edge} {
  set found {}
  foreach timing_edge [get_timing_edges -to $pin] {
    set from [get_property $timing_edge from_pin]
    if {[get_full_name [get_cells -of_objects $from]] eq [get_full_name $cell]} {
      lappend found [get_property $timing_edge delay_${delay}_$edge]
    }
  }
  if {[llength $found] != 1} {
    error "[get_full_name $pin] has [llength $found] cell arcs into it"
  }
  return [lindex $found 0]
}

set by_name {}
foreach cell $macros {
  dict set by_name [get_full_name $cell] $cell
}
foreach name [lsort -dictionary [dict keys $by_name]] {
  set cell [dict get $by_name $name]
  set texts {}
  set verdict PASS
  foreach {delay factor} $factors {
    set arcs 0
    set low 1e9
    set high -1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set used [path_arc $pin $delay]
      if {$used eq {}} {
        continue
      }
      lassign $used increment edge
      set own [calculated_arc $cell $pin $delay $edge]
      if {$own <= 0} {
        error "[get_full_name $pin] has an arc delay of $own"
      }
      set ratio [expr {$increment / $own}]
      set low [expr {min($low, $ratio)}]
      set high [expr {max($high, $ratio)}]
      incr arcs
    }
    set side [expr {$delay eq "max" ? "late" : "early"}]
    if {!$arcs} {
      set verdict FAIL
      lappend texts "no $side path through any output"
      continue
    }
    if {$low < $factor - $tolerance || $high > $factor + $tolerance} {
      set verdict FAIL
    }
    if {abs($high - $low) < 0.0005} {
      lappend texts [format "%s %.3f on %d arcs" $side $low $arcs]
    } else {
      lappend texts [format "%s %.3f to %.3f on %d arcs" $side $low $high $arcs]
    }
  }
  item $verdict "derate $label [bare $name] ([get_property $cell ref_name]): [join $texts {, }] (needed 1.100 late, 0.900 early)"
}
close $items
