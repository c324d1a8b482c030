# SLACK TABLE
# Worst setup slack at SS and worst hold slack at FF over the design, then
# the worst setup and hold slack of every signal port over both corners. A
# port without a constrained path reads INF. The supply ports, which a
# database has and a netlist lacks, are left out by their direction.
proc slack_text {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return INF
  }
  return [format %.3f $value]
}

proc write_slack_table {file} {
  set channel [open $file w]
  puts $channel "name\tsetup_ps\thold_ps"
  puts $channel "design\t[slack_text [worst_slack -max -scene ss]]\t[slack_text [worst_slack -min -scene ff]]"
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports 0
  foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set object [get_ports $port]
    if {$port in $clock_ports || [get_property $object direction] ni {input output}} {
      continue
    }
    puts $channel "port $port\t[slack_text [get_property $object slack_max]]\t[slack_text [get_property $object slack_min]]"
    incr ports
  }
  close $channel
  return $ports
}
