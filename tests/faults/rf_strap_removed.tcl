# deliberate test bug: the VSS straps and V4 cuts over the first coefficient
# register file are gone from the partition's final database.
set database build/feq_part_rf/14_fill.odb
if {[info exists ::env(FAULT_DB)] && $::env(FAULT_DB) ne ""} {
  set database $::env(FAULT_DB)
}
read_db $database
set block [ord::get_db_block]

set macro [$block findInst {u_coef.g_ram\[0\].u_sram.u_ram}]
if {$macro eq "NULL"} {
  error "$database has no u_coef.g_ram\[0\].u_sram.u_ram"
}
set box [$macro getBBox]

# STRAPS AND CUTS
set removed 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach sbox [$swire getWires] {
    set over [expr {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax]
      && [$sbox yMin] < [$box yMax] && [$sbox yMax] > [$box yMin]}]
    if {!$over} {
      continue
    }
    if {[$sbox isVia]} {
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} {
        continue
      }
    } elseif {[[$sbox getTechLayer] getName] ne "M5"} {
      continue
    }
    odb::dbSBox_destroy $sbox
    incr removed
  }
}
if {!$removed} {
  error "no VSS strap or cut found over [$macro getName]"
}
puts "removed $removed VSS shapes over [$macro getName]"

write_db $database
