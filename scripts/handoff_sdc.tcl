source [file join [file dirname [info script]] .. flow common setup.tcl]
source [file join [file dirname [info script]] slack_table.tcl]

# INPUTS
set level  $::env(SDC_LEVEL)
set source $::env(SDC_SOURCE)
set out    $::env(SDC_OUT)
set table  $::env(SDC_TABLE)
foreach input [list $::env(SDC_DB) $::env(SDC_SPEF) $source] {
  if {![file exists $input]} {
    error "missing input $input"
  }
}
file mkdir [file dirname $out]

# ROUTED SESSION
# As the flow's final report: both corners, the top with the partition's
# views, the routed parasitics, then the mode's constraints with the tree
# built.
read_corner_libraries {ss ff}
if {$level eq "feq_top"} {
  read_liberty -corner ss $::env(SDC_PART_LIB_SS)
  read_liberty -corner ff $::env(SDC_PART_LIB_FF)
}
read_db $::env(SDC_DB)
read_spef $::env(SDC_SPEF)
set ::clock_tree_built 1
read_sdc $source
set_propagated_clock [all_clocks]

# RESOLVED CONSTRAINTS
# The source line of the sign-off procedures goes, and each call of
# at_mean_arrival is replaced by the clock and reference pin that it returns
# in this session. The clocks are propagated, as the netlist holds the tree:
# the command goes at the end of the clocks' paragraph, since before the
# clocks exist it would propagate none of them.
set channel [open $source]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set kept {}
set clocks 0
set propagated 0
foreach line $lines {
  if {[regexp {^\s*create_(generated_)?clock\s} $line]} {
    set clocks 1
  }
  if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
    continue
  }
  if {[regexp {^(\s*set\s+\w+\s+)\[at_mean_arrival\s+(\w+)\]\s*$} $line -> head clock]} {
    lassign [at_mean_arrival $clock] option name reference_option pin
    if {$reference_option ne "-reference_pin"} {
      error "at_mean_arrival $clock gave no reference pin"
    }
    lappend kept "# Register of $name nearest the mean clock arrival of the routed layout at SS and FF"
    lappend kept "$head\[list -clock $name -reference_pin \[get_pins {[get_full_name $pin]}\]\]"
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $line]} {
    error "cannot resolve: $line"
  }
  if {$clocks && !$propagated && [string trim $line] eq ""} {
    lappend kept "set_propagated_clock \[all_clocks\]"
    set propagated 1
  }
  lappend kept $line
}
if {!$propagated} {
  error "$source has no blank line after its clocks, where set_propagated_clock would go"
}
set channel [open $out w]
puts $channel [join $kept \n]
close $channel

set ports [write_slack_table $table]
puts "hand-off constraints $out from $source, figures of $ports ports in $table"
