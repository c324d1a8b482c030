source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/../feq_top/config.tcl

load_stage 4_taps

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top's own rows get M1 and M2 rails, tied to M5 and M6 straps as in the
# partitions. M7, M8 and M9 span the die. M7 runs over the partitions, where it
# meets their M6 supply pins, and M8 and M9 are a dense mesh.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 2.7 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.6 -pitch 5.4 -offset 2.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset $m7_offset
set mesh_pitch [expr {2 * ($mesh_width + $mesh_spacing)}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between the wide straps get explicit cut pitches, because the default
# arrays break the kit's cut spacing on V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The partitions bring VDD and VSS as horizontal M6 straps; the core grid's M7
# straps cross them and take them with via arrays.
define_pdn_grid -name partitions -macro -voltage_domains CORE -cells feq_part -orient {R0 MY}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# REGISTER FILE GRID
# The register files bring VDD and VSS as horizontal M4 bars 8.26 um long
# every 0.384 um. M5 straps at the core's 2.7 um pitch put three of each net
# across every bar of a 8.36 um macro, and meet the core grid's M6.
define_pdn_grid -name regfile -macro -voltage_domains CORE -cells fakeregfile_128x64 -orient {R0 MY} \
  -halo {0.5 0.5}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.6 -pitch 2.7 -offset 0.6
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

pdngen

# BUMP LANDINGS
# The grid is fed only at the bumps. Under each bump's 16 um pad the M9
# straps of its net are the block's supply pins there. A solid 16 um square
# would break M9's 2 um width limit, so the pad lands on the straps. The other
# net's M9 straps are cut back 1 um from the pad, and their vias to M8 under it
# removed. The pins that pdngen left at the die's edges are removed, so that
# no other feed is offered.
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc m9_straps {net} {
  set straps {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
        lappend straps $sbox
      }
    }
  }
  return $straps
}

proc cut_around {net box} {
  set clear [um 1.0]
  set x1 [expr {[lindex $box 0] - $clear}]
  set y1 [expr {[lindex $box 1] - $clear}]
  set x2 [expr {[lindex $box 2] + $clear}]
  set y2 [expr {[lindex $box 3] + $clear}]
  foreach swire [[$::block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMax] <= $x1 || [$sbox xMin] >= $x2 || [$sbox yMax] <= $y1 || [$sbox yMin] >= $y2} {
        continue
      }
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M8"} {
          odb::dbSBox_destroy $sbox
        }
        continue
      }
      set layer [$sbox getTechLayer]
      if {[$layer getName] ne "M9"} {
        continue
      }
      set shape [$sbox getWireShapeType]
      lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] left bottom right top
      odb::dbSBox_destroy $sbox
      if {$bottom < $y1} {
        odb::dbSBox_create $swire $layer $left $bottom $right $y1 $shape
      }
      if {$top > $y2} {
        odb::dbSBox_create $swire $layer $left $y2 $right $top $shape
      }
    }
  }
}

foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

set m9 [$tech findLayer M9]
set columns [expr {int(floor(($die_width - $bump_size) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $bump_size) / $bump_pitch)) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set half [expr {$bump_size / 2}]
set landings {VDD 0 VSS 0}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    set box [list [um [expr {$x - $half}]] [um [expr {$y - $half}]] [um [expr {$x + $half}]] [um [expr {$y + $half}]]]
    cut_around $other $box

    set supply [$block findNet $net]
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $supply $net]
      $bterm setSigType [$supply getSigType]
      $bterm setIoType INOUT
    }
    set bpin [odb::dbBPin_create $bterm]
    set straps 0
    foreach sbox [m9_straps $net] {
      set left [expr {max([$sbox xMin], [lindex $box 0])}]
      set right [expr {min([$sbox xMax], [lindex $box 2])}]
      set bottom [expr {max([$sbox yMin], [lindex $box 1])}]
      set top [expr {min([$sbox yMax], [lindex $box 3])}]
      if {$left < $right && $bottom < $top} {
        odb::dbBox_create $bpin $m9 $left $bottom $right $top
        incr straps
      }
    }
    if {$straps == 0} {
      error "the bump at ($x, $y) has no M9 strap of $net under its pad"
    }
    $bpin setPlacementStatus FIRM
    dict incr landings $net
  }
}
puts [format "bumps: %d x %d from (%.3f, %.3f), %d VDD and %d VSS" \
  $columns $rows $first_x $first_y [dict get $landings VDD] [dict get $landings VSS]]

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [report_file grid_$net.rpt]
}

save_stage 5_pdn
