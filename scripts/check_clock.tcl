source [file join [file dirname [info script]] flat_session.tcl]

# LIMITS
# Insertion delay and skew are the project's targets. The clock pin slew is
# judged by sign-off at the typical corner (60 ps on ASAP7) and only reported
# here.
set latency_limit 600.0
set skew_limit    100.0
set signoff_slew  60.0

proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] {get_property $clock full_name}]
}

proc slew_of {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# SINKS
# Every register clock pin on clk and every clock pin of the SRAMs; the timer
# leaves one port of each register file out of its registers.
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {"clk" in [clock_names $pin]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}
if {![dict size $sinks]} {
  error "no register or SRAM clock pin on clk"
}

# INSERTION DELAY AND SKEW
# The arrival of the rising edge at the corner pin, early and late. The
# insertion delay is judged on the late arrival; the skew on the latency of
# each pin, midway between early and late, so that the derates do not count
# as skew.
set latest_late -1e9
set lowest 1e9
set highest -1e9
set unclocked {}
dict for {name pin} $sinks {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk \^\) [rf] ([-\d.]+):([-\d.]+)} $text -> early late]} {
    lappend unclocked $name
    continue
  }
  set latency [expr {($early + $late) / 2.0}]
  if {$late > $latest_late} {
    set latest_late $late
    set latest_late_pin $name
  }
  if {$latency < $lowest} {
    set lowest $latency
    set lowest_pin $name
  }
  if {$latency > $highest} {
    set highest $latency
    set highest_pin $name
  }
}
# A clock gate whose enable is constant in this mode (a partition's edge
# bank where the die has no neighbour) holds its flops' clock. Such pins are
# counted apart, when the clock reaches the gate's own clock pin; any other
# pin without an arrival fails.
proc has_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  return [regexp {\(clk \^\)} $text]
}

proc holding_gate {pin} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -quiet -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set clock_pin [get_pins -quiet -of_objects $cell -filter "direction == input && name == CLK"]
      return [expr {[llength $clock_pin] && [has_arrival $clock_pin] ? [get_full_name $cell] : ""}]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set pin [get_pins -quiet -of_objects $cell -filter "direction == input"]
  }
  return ""
}

set held [dict create]
set lost {}
foreach name $unclocked {
  set gate [holding_gate [dict get $sinks $name]]
  if {$gate eq ""} {
    lappend lost $name
  } else {
    dict lappend held $gate $name
  }
}
set count [dict size $sinks]
if {[llength $lost]} {
  item FAIL "arrival $mode $corner: [llength $lost] of $count clock pins have no arrival of clk, such as [lindex $lost 0]"
}
if {[dict size $held]} {
  set pins [llength [concat {*}[dict values $held]]]
  item PASS "held $mode $corner: $pins clock pins behind [dict size $held] gates whose enable is constant in this mode, such as [lindex [dict keys $held] 0]"
}
if {[llength $unclocked] < $count} {
  item [expr {$latest_late <= $latency_limit ? "PASS" : "FAIL"}] [format \
    "insertion %s %s: %.1f ps late at %s (limit %.0f ps), over %d register and SRAM clock pins" \
    $mode $corner $latest_late $latest_late_pin $latency_limit $count]
  set skew [expr {$highest - $lowest}]
  item [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}] [format \
    "skew %s %s: %.1f ps (limit %.0f ps), latency %.1f ps at %s to %.1f ps at %s" \
    $mode $corner $skew $skew_limit $lowest $lowest_pin $highest $highest_pin]
}

# SLEW
# Every pin that carries a clock: tree buffers, clock gates, register and SRAM
# clock pins, on clk and apb_clk.
set worst [dict create tree {0.0 none} sinks {0.0 none}]
set sink_pins $sinks
foreach pin [all_registers -clock apb_clk -clock_pins] {
  dict set sink_pins [get_full_name $pin] $pin
}
set tree_count 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || ![llength [get_property $pin clocks]]} {
    continue
  }
  incr tree_count
  set name [get_full_name $pin]
  set slew [slew_of $pin]
  set kind [expr {[dict exists $sink_pins $name] ? "sinks" : "tree"}]
  if {$slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew $name]
  }
}
if {!$tree_count} {
  error "no pin carries a clock"
}
lassign [dict get $worst sinks] sink_slew sink_pin
lassign [dict get $worst tree] tree_slew tree_pin
set text [format "slew %s %s: %.1f ps at clock pin %s, %.1f ps in the tree at %s, over %d pins" \
  $mode $corner $sink_slew $sink_pin $tree_slew $tree_pin $tree_count]
if {$corner eq "tt"} {
  append text [format "; sign-off's limit at typical is %.0f ps on clock pins, %s" $signoff_slew \
    [expr {$sink_slew <= $signoff_slew ? "met" : "exceeded"}]]
}
item NOTE $text
close $items
