# SPARE CELLS
# FLOW_SPARES is "groups" in a build with spare cells and "none" (or unset)
# in every other one.
proc spares_enabled {} {
  if {![info exists ::env(FLOW_SPARES)] || $::env(FLOW_SPARES) eq "none"} {
    return 0
  }
  if {$::env(FLOW_SPARES) ne "groups"} {
    error "FLOW_SPARES is '$::env(FLOW_SPARES)', which is neither none nor groups"
  }
  return 1
}

# GROUP CONTENTS
# kind, function counted, cell function and the tie of its inputs
set spare_kinds {
  nand2_0 nand2 NAND2 high
  nand2_1 nand2 NAND2 high
  nor2_0  nor2  NOR2  low
  nor2_1  nor2  NOR2  low
  inv_0   inv   INV   low
  inv_1   inv   INV   low
  buf     buf   BUF   low
  aoi22   aoi22 AOI22 high
  oai22   oai22 OAI22 low
  xor2    xor2  XOR2  low
  flop    flop  SDFH  -
  tielo   tielo TIELO -
  tiehi   tiehi TIEHI -
}

# Groups are created in the scan stitch stage; every stage saved from there
# on checks them.
set spare_first_stage 8

# Instance names are spare_ROW_COLUMN_KIND, with the group's indices on the
# fine grid.
proc spare_name_parts {name} {
  if {[regexp {^spare_(\d+)_(\d+)_(\w+)$} $name -> row column kind]} {
    return [list "spare_${row}_$column" $kind]
  }
  return {}
}

proc spare_record_file {build} {
  return [file join $build spares.tsv]
}

# One line a cell: name, master, group, kind and clock.
proc read_spare_record {file} {
  if {![file exists $file]} {
    error "no spare record $file"
  }
  set channel [open $file]
  set lines {}
  foreach line [split [string trim [read $channel]] \n] {
    if {[string match #* $line]} {
      continue
    }
    lappend lines [split $line \t]
  }
  close $channel
  if {![llength $lines]} {
    error "the spare record $file is empty"
  }
  return $lines
}

# STAGE CHECK
# Repair, legalization and routing must neither remove nor resize a spare.
proc check_spares {} {
  set block [ord::get_db_block]
  set record [read_spare_record [spare_record_file $::build_dir]]
  set problems {}
  foreach line $record {
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name removed"
    } elseif {[[$inst getMaster] getName] ne $master} {
      lappend problems "$name resized from $master to [[$inst getMaster] getName]"
    } elseif {![$inst isPlaced]} {
      lappend problems "$name not placed"
    }
  }
  if {[llength $problems]} {
    error "[llength $problems] spare cells changed, such as [join [lrange $problems 0 4] {; }]"
  }
  puts "spares: all [llength $record] cells in place, none resized"
}

# COVERED REGION
# Boxes in database units. The partition's groups cover its core. The top's
# cover the column and the register rows at the mouths of the west and east
# channels; the channels themselves hold only repeaters and clock buffers.
proc spare_covered_boxes {block level} {
  if {$level eq "feq_part"} {
    set core [$block getCoreArea]
    return [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
  }
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set lower_west [[$block findInst u_part0] getBBox]
  set upper_west [[$block findInst u_part1] getBBox]
  set lower_east [[$block findInst u_part3] getBBox]
  set mouth [expr {round($::mouth_length * $dbu)}]
  return [list \
    [list [$lower_west xMax] [$die yMin] [$lower_east xMin] [$die yMax]] \
    [list [$die xMin] [$lower_west yMax] [expr {[$die xMin] + $mouth}] [$upper_west yMin]] \
    [list [expr {[$die xMax] - $mouth}] [$lower_east yMax] [$die xMax] [[[$block findInst u_part2] getBBox] yMin]]]
}

# Each row's stretch of site centres inside a box: y, first x and last x, in
# database units.
proc spare_row_stretches {block boxes} {
  set stretches {}
  foreach row [$block getRows] {
    set area [$row getBBox]
    set site [[$row getSite] getWidth]
    set y [expr {([$area yMin] + [$area yMax]) / 2}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$y < $y0 || $y > $y1} {
        continue
      }
      set first [expr {max([$area xMin], $x0)}]
      set last [expr {min([$area xMax], $x1)}]
      set first [expr {[$area xMin] + int(ceil(double($first - [$area xMin]) / $site)) * $site}]
      set last [expr {[$area xMin] + int(floor(double($last - [$area xMin]) / $site)) * $site - $site}]
      if {$last >= $first} {
        lappend stretches [list $y [expr {$first + $site / 2}] [expr {$last + $site / 2}]]
      }
    }
  }
  return $stretches
}
