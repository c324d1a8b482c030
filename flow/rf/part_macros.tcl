source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../feq_part/config.tcl

load_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS BY UNIT
# Every register file is found by the unit that holds it, so a renamed wrapper
# or a changed count stops here rather than leaving a macro unplaced.
proc macros_under {unit count} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match "$unit.*" [$inst getName]]} {
      if {[$master getName] ne "fakeregfile_128x64"} {
        error "[$inst getName] is a [$master getName], not a register file"
      }
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count macros under $unit, found [llength $found]: $found"
  }
  return [lsort -dictionary $found]
}

set column_rams [macros_under u_avg 2]
set coef_rams   [macros_under u_coef 4]
set delay_rams  [macros_under u_delay 2]

set all_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend all_macros $inst
  }
}
if {[llength $all_macros] != 8} {
  error "the partition holds [llength $all_macros] macros, 8 are placed"
}

# GRID
# A macro's y is a multiple of 2.16 um, which keeps its M4 pins on the M4
# tracks and its edges on row boundaries. Its x is a multiple of 0.432 um,
# common to the sites and the M3 and M5 tracks.
proc snap {value step} {
  return [expr {round(floor($value / $step + 1e-6)) * $step}]
}

proc place_ram {name x y orientation} {
  set inst [$::block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "placed %-36s %-3s at %8.3f %8.3f" $name $orientation $x $y]
}

# Pins lie on the west edge at R0; MY turns them east.
set master [[$block findInst [lindex $coef_rams 0]] getMaster]
set rf_width  [expr {double([$master getWidth]) / $dbu}]
set rf_height [expr {double([$master getHeight]) / $dbu}]

# STACKS
# 33.6 um is 124.4 rows, so each register file counts as 125; on the 2.16 um
# grid the upper one of a stack then stands 34.56 um above the lower one.
set stack_pitch [expr {ceil(ceil($rf_height / $row_height - 1e-6) * $row_height / 2.16 - 1e-6) * 2.16}]
set stack_height [expr {$stack_pitch + $rf_height}]

proc place_stack {names x y orientation} {
  place_ram [lindex $names 0] $x $y $orientation
  place_ram [lindex $names 1] $x [expr {$y + $::stack_pitch}] $orientation
}

# OUTER HALF
# The column register files stand against the west edge about the middle,
# pins east toward the averaging and the inversion.
set column_y [snap [expr {($core_height - $stack_height) / 2}] 2.16]
place_stack $column_rams 0 $column_y MY

# INNER HALF
# The coefficient banks stand against the south edge, one stack a bank, pins
# facing each other across the channel of the bank select, the coefficient
# register and the equalizer. The delay stack stands against the north edge
# east of them, pins east toward the rotator, so that rows run past each
# stack's open end.
set bank0_x [snap $coef_bank_x 0.432]
set bank1_x [snap [expr {$bank0_x + $rf_width + $coef_channel}] 0.432]
set delay_x [snap [expr {$bank1_x + $rf_width + $delay_gap}] 0.432]
set delay_y [snap [expr {$core_height - $stack_height}] 2.16]
place_stack [lrange $coef_rams 0 1] $bank0_x 0 MY
place_stack [lrange $coef_rams 2 3] $bank1_x 0 R0
place_stack $delay_rams $delay_x $delay_y MY

# PIN KEEP-OUTS
# Beyond the halo and the end cells of the rows, a strip along each pin edge
# stays free of cells, so that the 210 pins of a register file can leave on
# M2 to M4 without crowding the rows beside them.
set end_cell [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set site [expr {round($site_width * $dbu)}]
set halo [expr {round($macro_halo_x * $dbu)}]
foreach inst $all_macros {
  set box [$inst getBBox]
  set width [expr {round($pin_keepout * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {int(ceil(double([$box xMax] + $halo) / $site)) * $site + [$end_cell getWidth]}]
    set x1 [expr {$x0 + $width}]
  } else {
    set x1 [expr {int(floor(double([$box xMin] - $halo) / $site)) * $site - [$end_cell getWidth]}]
    set x0 [expr {$x1 - $width}]
  }
  odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]
}

# WRITE MASK TIES
# The write mask is tied high. Each register file gets mask_ties tie cells of
# its own, each holding an equal run of mask pins, rather than a tie cell a pin
# placed inside the keep-out. The nets and cells are kept from the repairs,
# which would give every pin its own tie again.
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

foreach inst $all_macros {
  tie_mask $inst $mask_ties
}

# CHECKS
foreach inst $all_macros {
  set box [$inst getBBox]
  if {[$box xMin] < 0 || [$box yMin] < 0 \
      || [$box xMax] > round($core_width * $dbu) || [$box yMax] > round($core_height * $dbu)} {
    error "[$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "[$inst getName] stands at [$inst getOrient]"
  }
  foreach other $all_macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# MACRO LIST
set report [open [report_file macros.rpt] w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $all_macros] {
  set box [$inst getBBox]
  puts $report [format "%-36s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $report
puts [read [open [report_file macros.rpt]]]

save_stage 2_macros
