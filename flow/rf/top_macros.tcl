source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../feq_top/config.tcl

load_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc size_of {master} {
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

proc place_block {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "placed %-40s %-3s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

# PARTITIONS
# Quarter q is u_part{q}: 0 south-west, 1 north-west, 2 north-east, 3 south-east.
# The west pair stands R0 and the east pair MY, so every partition's pins face
# the column.
set parts {}
set rams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "feq_part"} {
    if {![regexp {^u_part([0-3])$} [$inst getName] -> quarter]} {
      error "partition [$inst getName] has no quarter in its name"
    }
    dict set parts $quarter $inst
  } elseif {$master eq "fakeregfile_128x64"} {
    if {![regexp {g_bank\\?\[(\d)\\?\]\.g_ram\\?\[(\d)\\?\]} [$inst getName] -> bank ram]} {
      error "register file [$inst getName] has no bank and macro in its name"
    }
    dict set rams $bank $ram $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro [$inst getName] ($master) has no place in the floorplan"
  }
}
if {[dict size $parts] != 4} {
  error "found [dict size $parts] partitions, 4 are placed"
}

lassign [size_of [[dict get $parts 0] getMaster]] part_width part_height
set lower_y $south_channel
set upper_y [expr {$die_height - $north_margin - $part_height}]
set east_x [expr {$die_width - $part_width}]

place_block [dict get $parts 0] 0 $lower_y R0
place_block [dict get $parts 1] 0 $upper_y R0
place_block [dict get $parts 2] $east_x $upper_y MY
place_block [dict get $parts 3] $east_x $lower_y MY

# REORDER BANKS
# Bank 0 stands below the west and east channels' level and bank 1 above it,
# so that both read out into the band between them, where the output leaves
# for the east channel. Macros 0 and 1 form the west stack and 2 and 3 the
# east stack, lower one first. The lane between the stacks lies on the
# column's middle line, where the tree's trunk runs up the column; a block
# against the east strip, as release 1.5's wider one stood, would put the
# west stack across that line, and the trunk found no lane between stacks.
if {[dict size $rams] != 2 || [dict size [dict get $rams 0]] != 4 || [dict size [dict get $rams 1]] != 4} {
  error "the reorder buffer holds no two banks of four register files"
}
lassign [size_of [[dict get $rams 0 0] getMaster]] ram_width ram_height
set stack_pitch [expr {ceil(ceil($ram_height / 0.27 - 1e-6) * 0.27 / $y_grid - 1e-6) * $y_grid}]
set stack_height [expr {$stack_pitch + $ram_height}]
set column_middle [expr {($part_width + $east_x) / 2}]
set west_stack_x [snap_down [expr {$column_middle - $sram_channel / 2 - $ram_width}] $x_grid]
set east_stack_x [snap_down [expr {$west_stack_x + $ram_width + $sram_channel}] $x_grid]
set bank_y [dict create \
  0 [snap_down [expr {$lower_y + $part_height - $bank_gap - $stack_height}] $y_grid] \
  1 [expr {ceil(($upper_y + $bank_gap) / $y_grid - 1e-6) * $y_grid}]]

foreach bank {0 1} {
  set y [dict get $bank_y $bank]
  place_block [dict get $rams $bank 0] $west_stack_x $y MY
  place_block [dict get $rams $bank 1] $west_stack_x [expr {$y + $stack_pitch}] MY
  place_block [dict get $rams $bank 2] $east_stack_x $y R0
  place_block [dict get $rams $bank 3] $east_stack_x [expr {$y + $stack_pitch}] R0
}

# WRITE MASK TIES
# The write mask is tied high by mask_ties tie cells a register file, each
# holding an equal run of mask pins, which placement puts outside the halos.
# The nets and cells are kept from the repairs, which would give every pin
# its own tie.
proc tie_mask {inst count} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[regexp {^wmask_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      lappend pins [list $bit $iterm]
    }
  }
  if {[llength $pins] != 64} {
    error "[$inst getName] has [llength $pins] write mask pins"
  }
  set pins [lsort -integer -index 0 $pins]
  set tie_master ""
  foreach entry $pins {
    set driver [[[lindex $entry 1] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match TIEHI* [[[$driver getInst] getMaster] getName]]} {
      error "[$inst getName] wmask_in\[[lindex $entry 0]\] is not tied high"
    }
    set tie_master [[$driver getInst] getMaster]
  }
  set run [expr {64 / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set tie [odb::dbInst_create $::block $tie_master "[$inst getName]_mask_tie$index"]
    set net [odb::dbNet_create $::block "[$inst getName]_mask_high$index"]
    [$tie findITerm H] connect $net
    foreach entry [lrange $pins [expr {$index * $run}] [expr {($index + 1) * $run - 1}]] {
      set iterm [lindex $entry 1]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      if {[llength [$old getITerms]] == 1} {
        set driver [$old getFirstOutput]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $old
      }
    }
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
  }
}

dict for {bank macros} $rams {
  dict for {index inst} $macros {
    tie_mask $inst $mask_ties
  }
}

# CHECKS
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "[$inst getName] lies outside the die"
  }
  foreach other [$block getInsts] {
    set near [$other getBBox]
    if {$other ne $inst && [[$other getMaster] isBlock]
        && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

save_stage 2_macros
