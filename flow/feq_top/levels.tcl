# PARTITION CLOCK LATENCY
# The partition's timing view gives the delay from its clk pin to its
# registers as min and max clock tree path tables over the input slew. Their
# middle at the pin's slew stands for the partition's registers, in the same
# way as the middle of early and late arrival stands for a register of the
# top.
proc read_view_latency {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set view [dict create]
  set table_pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}
  set index_pattern {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}
  foreach kind {min max} {
    if {![regexp [string map [list KIND $kind] $table_pattern] $text -> template values]} {
      error "$lib_file has no ${kind}_clock_tree_path"
    }
    # A view written with ideal clocks has a scalar of zero.
    if {$template eq "scalar"} {
      dict set view slews {0 1}
      dict set view $kind [list $values $values]
      continue
    }
    if {![regexp [string map [list TEMPLATE $template] $index_pattern] $text -> slews]} {
      error "$lib_file has no template $template"
    }
    dict set view slews [split $slews ,]
    dict set view $kind [split $values ,]
  }
  return $view
}

proc interpolate {points values at} {
  set count [llength $points]
  for {set i 1} {$i < $count - 1 && [lindex $points $i] < $at} {incr i} {}
  set x0 [lindex $points [expr {$i - 1}]]
  set x1 [lindex $points $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

proc view_latency {view slew} {
  set early [interpolate [dict get $view slews] [dict get $view min] $slew]
  set late [interpolate [dict get $view slews] [dict get $view max] $slew]
  return [list $early $late]
}

# Rising slew at a pin, the larger of early and late, at one corner.
proc rise_slew {pin corner} {
  with_output_to_variable text {report_slews -scenes $corner -digits 3 $pin}
  if {[regexp {\^ ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return $late
  }
  error "no slew at $pin"
}

# LATENCY OF A SINK
# A register or SRAM clock pin counts with the middle of its early and late
# arrival. A partition clk pin adds the view's latency at its slew, so that it
# stands for the partition's registers.
proc sink_latency {pin corner} {
  set arrival [clock_arrival $pin $corner]
  if {$arrival eq {}} {
    error "no clock arrives at $pin"
  }
  lassign $arrival early late
  set master [get_property [get_property [get_pins $pin] instance] ref_name]
  if {[dict exists $::part_views $corner] && $master eq "feq_part"} {
    lassign [view_latency [dict get $::part_views $corner] [rise_slew $pin $corner]] inside_early inside_late
    set early [expr {$early + $inside_early}]
    set late [expr {$late + $inside_late}]
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean, least and greatest latency of a group of sinks.
proc group_latency {pins corner} {
  set sum 0.0
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set latency [sink_latency $pin $corner]
    set sum [expr {$sum + $latency}]
    set low [expr {min($low, $latency)}]
    set high [expr {max($high, $latency)}]
  }
  return [list [expr {$sum / [llength $pins]}] $low $high]
}

# GROUP REPORT
# One line a group and corner, then the partition pins: the top's arrival,
# the view's latency and their sum against the mean of the top's own sinks.
proc report_clock_groups {file groups} {
  set channel [open $file w]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    puts $channel "corner $corner"
    set own_sum 0.0
    set own_count 0
    set low 1e9
    set high -1e9
    foreach {name pins} $groups {
      lassign [group_latency $pins $corner] mean least most
      set slew 0.0
      foreach pin $pins {
        set slew [expr {max($slew, [rise_slew $pin $corner])}]
      }
      puts $channel [format "  %-16s %5d sinks  latency mean %6.1f  min %6.1f  max %6.1f ps  slew up to %5.1f ps" \
        $name [llength $pins] $mean $least $most $slew]
      set low [expr {min($low, $least)}]
      set high [expr {max($high, $most)}]
      if {![string match partitions* $name]} {
        foreach pin $pins {
          set own_sum [expr {$own_sum + [sink_latency $pin $corner]}]
          incr own_count
        }
      }
    }
    set own_mean [expr {$own_sum / $own_count}]
    puts $channel [format "  top's sinks and partitions' mean: latency %.1f to %.1f ps, skew %.1f ps" \
      $low $high [expr {$high - $low}]]
    puts $channel [format "  mean of the top's own sinks %.1f ps" $own_mean]

    # The view's min and max paths bound the partition's registers, derates
    # included, which widens the spread.
    foreach {name pins} $groups {
      if {![string match partitions* $name]} {
        continue
      }
      foreach pin $pins {
        lassign [clock_arrival $pin $corner] early late
        set slew [rise_slew $pin $corner]
        lassign [view_latency [dict get $::part_views $corner] $slew] inside_early inside_late
        set arrival [expr {($early + $late) / 2.0}]
        set inside [expr {($inside_early + $inside_late) / 2.0}]
        puts $channel [format "  %-14s arrival %6.1f ps (slew %5.1f)  view latency %6.1f ps (%.1f to %.1f)  sum %6.1f ps, %+5.1f ps from the top's mean" \
          $pin $arrival $slew $inside $inside_early $inside_late [expr {$arrival + $inside}] \
          [expr {$arrival + $inside - $own_mean}]]
        set low [expr {min($low, $arrival + $inside_early)}]
        set high [expr {max($high, $arrival + $inside_late)}]
      }
    }
    puts $channel [format "  every register and SRAM of both levels: latency %.1f to %.1f ps, skew %.1f ps" \
      $low $high [expr {$high - $low}]]
  }
  close $channel
  puts [read [open $file]]
}

# CROSSINGS
# The worst setup path through each partition pin that leaves a partition,
# at every corner; the full path of the worst one goes to the report.
proc report_crossings {file} {
  set channel [open $file w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set worst {}
    foreach pin [get_pins -of_objects [get_cells u_part*] -filter "direction == output"] {
      set paths [find_timing_paths -through $pin -path_delay max -scene $corner]
      if {$paths eq {}} {
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      if {$worst eq {} || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $pin]]
      }
    }
    puts $channel [format "%-3s worst crossing out of a partition %.1f ps through %s" $corner {*}$worst]
    foreach pin {u_part0/out_sym} {
      set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay max -scene $corner] 0]
      puts $channel [format "%-3s %s to %s: slack %.1f ps" $corner $pin \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
  close $channel
  puts [read [open $file]]
  report_checks -through [get_pins u_part0/out_sym] -path_delay max -fields {slew capacitance fanout} -digits 1 \
    >> $file
}

# PARTITION VIEWS
# Each corner gets the partition's view of that corner; the placed abstract
# has only SS, which then stands for FF too.
proc read_partition_views {} {
  read_liberty -corner ss $::env(FLOW_PART_LIB)
  read_liberty -corner ff $::env(FLOW_PART_LIB_FF)
  set ::part_views [dict create ss [read_view_latency $::env(FLOW_PART_LIB)] \
    ff [read_view_latency $::env(FLOW_PART_LIB_FF)]]
}

# CLOCK GROUPS
# The sinks of clk fall into groups that the tree balances one against the
# other: each row of partitions, the SRAM gates, the registers behind each
# other clock gate, and the registers on the clock itself by where they
# stand (the port registers at the west and east mouths, and the column's).
proc register_group {inst} {
  set block [ord::get_db_block]
  set x [[$inst getBBox] xMin]
  if {$x < [[[$block findInst u_part0] getBBox] xMax] / 2} {
    return west
  }
  set die [$block getDieArea]
  if {$x > ([[[$block findInst u_part3] getBBox] xMin] + [$die xMax]) / 2} {
    return east
  }
  return column
}

proc partition_group {inst} {
  set block [ord::get_db_block]
  set channel_y [expr {([[[$block findInst u_part0] getBBox] yMax] + [[[$block findInst u_part1] getBBox] yMin]) / 2}]
  return [expr {[[$inst getBBox] yMin] > $channel_y ? "partitions_north" : "partitions_south"}]
}

proc gate_group {gate} {
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
      return srams
    }
  }
  return gate_[lindex [split [$gate getName] .] 0]
}

# The clock gate or port above a clock pin, through buffers and inverters.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate $driver]
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return {}
    }
    set iterm [$driver findITerm A]
  }
  return {}
}

# Sink pins of each group, found in the built tree or before it.
proc clock_groups {} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq "feq_part"} {
      dict lappend groups [partition_group $inst] "[$inst getName]/clk"
      continue
    }
    if {[string match ICG* $name] || !([$master isSequential] || [$master isBlock])} {
      continue
    }
    set clock_pin [$inst findITerm [expr {[$master isBlock] ? "clk" : "CLK"}]]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    lassign [clock_source $clock_pin] kind source
    if {$kind eq "gate"} {
      lassign [clock_source [$source findITerm CLK]] kind port
      if {$kind ne "port" || $port ne "clk"} {
        continue
      }
      dict lappend groups [gate_group $source] "[$inst getName]/[[$clock_pin getMTerm] getName]"
    } elseif {$kind eq "port" && $source eq "clk"} {
      dict lappend groups [register_group $inst] "[$inst getName]/[[$clock_pin getMTerm] getName]"
    }
  }
  return $groups
}
