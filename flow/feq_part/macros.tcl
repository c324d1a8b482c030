source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl

load_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACROS BY UNIT
# Every SRAM is found by the unit that holds it, so a renamed wrapper or a
# changed count stops here rather than leaving a macro unplaced.
proc macros_under {unit count} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$unit.*" [$inst getName]]} {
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

set all_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr all_macros
  }
}
if {$all_macros != 8} {
  error "the partition holds $all_macros macros, 8 are placed"
}

# GRID
# A macro's y is a multiple of 2.16 um, which keeps its M4 pins on the M4
# tracks (0.048 um) and its edges on row boundaries (0.27 um). Its x is a
# multiple of 0.432 um, common to the sites and the M3 and M5 tracks.
proc snap {value step} {
  return [expr {round(floor($value / $step + 1e-6)) * $step}]
}

proc macro_size {name} {
  set master [[$::block findInst $name] getMaster]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

proc place_ram {name x y orientation} {
  set inst [$::block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "placed %-32s %-3s at %8.3f %8.3f" $name $orientation $x $y]
}

# Pins of both SRAM views lie on the west edge at R0; MY turns them east.
lassign [macro_size [lindex $coef_rams 0]] ram_width ram_height
lassign [macro_size [lindex $delay_rams 0]] rf_width rf_height

# STACKED PAIRS
# The upper SRAM of a stacked pair stands two M4 tracks above the lower one.
# Abutted, its lowest M4 pin lies 0.048 um from the lower macro's M4
# obstruction, where the wide-metal spacing rule asks 0.072 um.
set stack_gap 0.096

# OUTER HALF
# The column SRAMs stand against the west edge, one above the other about the
# middle, with their pins facing east to the averaging and inversion logic.
set column_y [snap [expr {$core_height / 2 - $ram_height}] 2.16]
place_ram [lindex $column_rams 0] 0 $column_y MY
place_ram [lindex $column_rams 1] 0 [expr {$column_y + $ram_height + $stack_gap}] MY

# INNER HALF
# The coefficient SRAMs stand in two columns against the south edge, each
# bank in one column, with their pins facing each other across a channel.
# The channel holds the bank select and the coefficient register, which feed
# the equalizer to the east. The delay register files stand above them against
# the north edge, facing the same channel, where their read select sits.
set channel_width 18.36
if {$coef_bank_x eq ""} {
  set bank0_x [snap [expr {$core_width / 2}] 0.432]
} else {
  set bank0_x [snap $coef_bank_x 0.432]
}
set bank1_x [snap [expr {$bank0_x + $ram_width + $channel_width}] 0.432]

place_ram [lindex $coef_rams 0] $bank0_x 0 MY
place_ram [lindex $coef_rams 1] $bank0_x [expr {$ram_height + $stack_gap}] MY
place_ram [lindex $coef_rams 2] $bank1_x 0 R0
place_ram [lindex $coef_rams 3] $bank1_x [expr {$ram_height + $stack_gap}] R0

set delay_y [snap [expr {$core_height - $rf_height}] 2.16]
place_ram [lindex $delay_rams 0] [expr {$bank0_x + $ram_width - $rf_width}] $delay_y MY
place_ram [lindex $delay_rams 1] $bank1_x $delay_y R0

# PIN KEEP-OUTS
# Beyond the halo and the end cells of the rows, a strip along each SRAM's pin
# edge stays free of cells, so that the 210 pins of a register file or the 138
# of an SRAM can leave on M2 to M4 without crowding the rows beside them.
set keepout_width 2.16
set end_cell [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [expr {round($macro_halo_x * $dbu)}]
  set site [expr {round($site_width * $dbu)}]
  set width [expr {round($keepout_width * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {int(ceil(double([$box xMax] + $halo) / $site)) * $site + [$end_cell getWidth]}]
    set x1 [expr {$x0 + $width}]
  } else {
    set x1 [expr {int(floor(double([$box xMin] - $halo) / $site)) * $site - [$end_cell getWidth]}]
    set x0 [expr {$x1 - $width}]
  }
  odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]
}

# CHECKS
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < 0 || [$box yMin] < 0 \
      || [$box xMax] > round($core_width * $dbu) || [$box yMax] > round($core_height * $dbu)} {
    error "[$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "[$inst getName] stands at [$inst getOrient]"
  }
}

save_stage 2_macros
