source [file join [file dirname [info script]] flat_session.tcl]

# STATUS WORD
# Each bit of the word crosses from clk to apb_clk from its hold register to
# its value register. Bits 19:0 are loaded through the bridge's two clock
# gates, bit 20 (LONG) by enables of its own on free-running spare flops.
set width [expr {[info exists ::env(STATUS_WIDTH)] ? $::env(STATUS_WIDTH) : 21}]
set pairs {}
for {set bit 0} {$bit < 20 && $bit < $width} {incr bit} {
  lappend pairs $bit "u_apb\\.status_hold\\\[$bit\\\]" "u_apb\\.status_value\\\[$bit\\\]"
}
if {$width > 20} {
  lappend pairs 20 {u_apb\.long_hold} {u_apb\.long_value}
}

# A used spare flop keeps its spare name in the layout; the patch's flop list
# (STATUS_FLOPS, "rename INSTANCE REGISTER" lines) gives the register it holds.
set renamed [dict create]
if {[info exists ::env(STATUS_FLOPS)] && $::env(STATUS_FLOPS) ne ""} {
  set channel [open $::env(STATUS_FLOPS)]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "rename"} {
      dict set renamed [lindex $line 2] [lindex $line 1]
    }
  }
  close $channel
}

# A register's name for the report, with its spare's where it has one.
proc label {name} {
  dict for {register instance} $::renamed {
    if {$instance eq $name} {
      return "$register ($instance)"
    }
  }
  return $name
}

proc register {pattern} {
  dict for {name instance} $::renamed {
    if {[regexp "^${pattern}\$" $name]} {
      return [get_cells -quiet $instance]
    }
  }
  set cells [get_cells -quiet -regexp "${pattern}(\\\$_\[A-Z0-9_\]+_)?"]
  if {[llength $cells] != 1} {
    return {}
  }
  return [lindex $cells 0]
}

# The registers from which a pin's cone starts, by name.
set all_register_names [lmap cell [all_registers -cells] {get_full_name $cell}]

proc start_registers {pin} {
  set names {}
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $start]
    if {$cell ne {} && [get_full_name $cell] in $::all_register_names} {
      lappend names [get_full_name $cell]
    }
  }
  return [lsort -unique $names]
}

# LOAD CONDITIONS
# The registers behind each gate's enable are the load condition of its side.
foreach {side gate} {hold u_apb.u_hold_gate.u_icg value u_apb.u_value_gate.u_icg} {
  set cell [get_cells -quiet $gate]
  if {$cell eq {}} {
    item FAIL "status word: no clock gate $gate"
    continue
  }
  dict set gate_cells $side [get_full_name $cell]
  dict set conditions $side [start_registers [get_pins $gate/ENA]]
}

# The clock gate behind a register, up its clock net through the tree's
# buffers and inverters.
proc gated_by {register gate} {
  set pin [get_pins [get_full_name $register]/CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    if {[get_full_name $cell] eq $gate} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} [get_property $cell ref_name]]} {
      return 0
    }
    set pin [get_pins [get_full_name $cell]/A]
  }
  return 0
}

# A side's register loads under its side's condition: through the gate, or
# with every register of the condition in the cone of its D.
proc loads_with {register side} {
  if {[gated_by $register [dict get $::gate_cells $side]]} {
    return 1
  }
  set starts [start_registers [get_pins [get_full_name $register]/D]]
  foreach condition [dict get $::conditions $side] {
    if {$condition ni $starts} {
      return 0
    }
  }
  return 1
}

set clk_registers [lmap pin [all_registers -clock clk -clock_pins] {get_full_name [get_cells -of_objects $pin]}]

# BITS
set passed 0
foreach {bit hold_pattern value_pattern} $pairs {
  set hold [register $hold_pattern]
  set value [register $value_pattern]
  if {$hold eq {} || $value eq {}} {
    item FAIL "status word bit $bit: no single register for [expr {$hold eq {} ? $hold_pattern : $value_pattern}]"
    continue
  }
  set hold_name [get_full_name $hold]
  set value_name [get_full_name $value]
  set faults {}

  # Only the bit's own hold register of the clk side reaches its value register.
  foreach start [start_registers [get_pins $value_name/D]] {
    if {$start in $clk_registers && $start ne $hold_name} {
      lappend faults "[label $value_name] takes [label $start] from the clk side"
    }
  }
  if {$hold_name ni [start_registers [get_pins $value_name/D]]} {
    lappend faults "[label $value_name] does not take [label $hold_name]"
  }
  if {![loads_with $hold hold]} {
    lappend faults "[label $hold_name] loads outside the transfer's start"
  }
  if {![loads_with $value value]} {
    lappend faults "[label $value_name] loads outside the synchronized request"
  }

  # The crossing's wire stays under the bound of the constraints.
  set paths [find_timing_paths -from [get_pins $hold_name/CLK] -to [get_pins $value_name/D] -path_delay max]
  if {$paths eq {}} {
    lappend faults "no timed path from [label $hold_name] to [label $value_name]"
  } elseif {[get_property [lindex $paths 0] slack] < 0} {
    lappend faults [format "%s to %s misses its bound by %.1f ps" [label $hold_name] [label $value_name] \
      [expr {-[get_property [lindex $paths 0] slack]}]]
  }

  if {$faults eq {}} {
    incr passed
  } else {
    item FAIL "status word bit $bit: [join $faults {; }]"
  }
}
set count [expr {[llength $pairs] / 3}]
item [expr {$passed == $count && $count == $width ? "PASS" : "FAIL"}] \
  "status word $mode $corner: $passed of $width bits cross from their own hold register, loaded with the transfer"
