# CLOCK TREE
# Nets of a built tree, found from the clock port through the tree's buffers.
# A trunk net drives only buffers; a leaf net reaches at least one register,
# clock gate or SRAM.
proc clock_tree_nets {block port} {
  set nets {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $nets
}

proc clock_trunk_nets {block port} {
  set trunk {}
  foreach net [clock_tree_nets $block $port] {
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      lappend trunk $net
    }
  }
  return $trunk
}

# Arrival of the rising clock edge at one clock pin, early and late, at one
# corner.
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Register clock pins and every clock pin of the SRAMs; the timer counts a
# register file's write clock as no register clock, since no output follows it.
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  set macro_names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_names [[$inst getMaster] getName]
    }
  }
  foreach name [lsort -unique $macro_names] {
    foreach inst [get_cells -filter "ref_name == $name" *] {
      foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
          dict set sinks [get_full_name $pin] $pin
        }
      }
    }
  }
  return [dict values $sinks]
}

# Insertion delay and skew over every register and SRAM clock pin, at each
# corner of the session. The latency of a pin is the middle of its early and
# late arrival; skew is the spread of those latencies. The late spread, with
# the derates, is reported beside it.
proc report_clock_tree {file} {
  set channel [open $file w]
  set corners [lmap scene [sta::scenes] {$scene name}]
  set sinks [clock_sinks]
  foreach corner $corners {
    foreach kind {flops srams all} {
      set count($kind) 0
      set sum($kind) 0.0
      set low($kind) 1e9
      set high($kind) -1e9
      set late_low($kind) 1e9
      set late_high($kind) -1e9
      set lowest($kind) ""
      set highest($kind) ""
    }
    foreach pin $sinks {
      set arrival [clock_arrival $pin $corner]
      if {$arrival eq {}} {
        continue
      }
      lassign $arrival early late
      set latency [expr {($early + $late) / 2.0}]
      set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
      set kind [expr {[$master isBlock] ? "srams" : "flops"}]
      foreach group [list $kind all] {
        incr count($group)
        set sum($group) [expr {$sum($group) + $latency}]
        if {$latency < $low($group)} {
          set low($group) $latency
          set lowest($group) [get_full_name $pin]
        }
        if {$latency > $high($group)} {
          set high($group) $latency
          set highest($group) [get_full_name $pin]
        }
        set late_low($group) [expr {min($late_low($group), $late)}]
        set late_high($group) [expr {max($late_high($group), $late)}]
      }
    }
    puts $channel "corner $corner"
    foreach kind {flops srams all} {
      if {$count($kind) == 0} {
        puts $channel [format "  %-6s none" $kind]
        continue
      }
      puts $channel [format "  %-6s %5d pins  latency mean %6.1f  min %6.1f  max %6.1f  skew %5.1f ps  late spread %5.1f ps" \
        $kind $count($kind) [expr {$sum($kind) / $count($kind)}] $low($kind) $high($kind) \
        [expr {$high($kind) - $low($kind)}] [expr {$late_high($kind) - $late_low($kind)}]]
    }
    puts $channel "  earliest $lowest(all)"
    puts $channel "  latest   $highest(all)"
  }
  set slowest 0.0
  set slowest_pin ""
  foreach pin $sinks {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $slowest} {
      set slowest $slew
      set slowest_pin [get_full_name $pin]
    }
  }
  puts $channel [format "largest clock pin slew %.1f ps at %s (worst of %s)" $slowest $slowest_pin [join $corners {, }]]
  close $channel
  puts [read [open $file]]
}

# SLACK BY CORNER
proc report_stage_timing {stage} {
  set file [report_file ${stage}_timing.rpt]
  set channel [open $file w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    puts $channel [format "%-3s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  close $channel
  puts [read [open $file]]
  report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > [report_file ${stage}_setup_paths.rpt]
  report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > [report_file ${stage}_hold_paths.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file ${stage}_drv.rpt]
}

# ROUTING
# Overflow from the last congestion table in a global route's log.
proc route_overflow {log} {
  set found "not read"
  foreach {line usage horizontal vertical total} \
      [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+([\d.]+%)\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log] {
    set found "$total tracks (most on one edge: horizontal $horizontal, vertical $vertical), usage $usage"
  }
  return $found
}
