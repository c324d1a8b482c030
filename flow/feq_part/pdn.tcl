source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl

load_stage 4_taps

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows. M5 straps repeat every 2.7 um and M6
# straps every ten row pairs (5.4 um), and the M6 straps are the partition's
# supply pins, which the top reaches from M7. At 5.4 um on M5 the first signed
# -off drop was 0.64% against the partition's 0.6%, worst in the middle rows
# between two M6 straps; the M5 straps at half that pitch carry the rails'
# current to M6 over half the distance.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.6 -pitch 5.4 -offset 2.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs bring VDD and VSS as horizontal M4 bars every 0.384 um. Wide M5
# straps every 1.35 um cross every bar, and the core's M6 straps take them.
# At the core's own pitch the register files, whose two clock pins draw
# 3 mW each, set the partition's worst drop. The grid's halo is narrower than
# the rows' halo, so that core straps still reach the last rail beside a macro.
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {fakeram7_128x64 fakeregfile_128x64} -orient {R0 MY} \
  -halo {0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.459 -pitch 1.35 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# SRAM BAR LANDINGS
# The generated M4-M5 via over an SRAM draws one M4 landing as tall as the
# 96 nm bar, an even multiple of M4's 24 nm width, which M4.W.3 forbids
# wherever the bar itself is not drawn (a GDS without the SRAMs' layout).
# Each such via is replaced by one with the same cuts in the same places, and
# an M4 landing of each cut's own 24 nm height that encloses it by 11 nm at
# both ends, inside the bar.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set landing_vias {}
set replaced 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || [$via getBottomLayer] ne [$tech findLayer M4]} {
        continue
      }
      set cuts {}
      set upper {}
      set landing_height 0
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        switch $layer {
          M4 { set landing_height [$box getDY] }
          V4 { lappend cuts $rect }
          M5 { set upper $rect }
        }
      }
      if {$landing_height == 0 || $landing_height % 48 != 0} {
        continue
      }
      set name "[$via getName]_split"
      if {![dict exists $landing_vias $name]} {
        set landing [odb::dbVia_create $block $name]
        foreach cut $cuts {
          lassign $cut x0 y0 x1 y1
          odb::dbBox_create $landing [$tech findLayer M4] [expr {$x0 - 11}] $y0 [expr {$x1 + 11}] $y1
          odb::dbBox_create $landing [$tech findLayer V4] $x0 $y0 $x1 $y1
        }
        odb::dbBox_create $landing [$tech findLayer M5] {*}$upper
        dict set landing_vias $name $landing
      }
      lassign [$sbox getViaXY] x y
      set shape [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire [dict get $landing_vias $name] $x $y $shape
      incr replaced
    }
  }
}
puts "sram landings: $replaced M4-M5 vias replaced by [dict keys $landing_vias]"

# The grid's generator also makes pins where rails and M5 straps meet the die
# edge, which lies on the core edge here. Only the M6 straps stay pins, so
# the top feeds the partition from M7 alone.
set block [ord::get_db_block]
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach strap $straps {
    odb::dbBox_create $bpin {*}$strap
  }
  $bpin setPlacementStatus FIRM
}

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [report_file grid_$net.rpt]
}

save_stage 5_pdn
