# INPUTS
set level      $::env(IR_LEVEL)
set database   $::env(IR_DB)
set out_dir    $::env(IR_OUT)
set limit_pct  $::env(IR_LIMIT_PCT)
set platform   $::env(FLOW_HOME)/platforms/asap7
set supply     0.70
set peak_mw    [expr {[info exists ::env(IR_PEAK_MW)] ? $::env(IR_PEAK_MW) : 370.0}]
set sram_pin_mw [expr {[info exists ::env(IR_MACRO_PIN_MW)] ? $::env(IR_MACRO_PIN_MW) : 3.0}]
file mkdir $out_dir

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lef [expr {[info exists ::env(IR_BLOCK_LEFS)] ? $::env(IR_BLOCK_LEFS) : {}}] {
  read_lef $lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if {[string match *.def $database]} {
  read_def $database
} else {
  read_db $database
}

# RESISTANCES
# The kit gives M8 and M9 no resistance; sign-off takes 0.01 kohm/um at minimum width for both.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_um2 {box} {
  return [expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu}]
}

# GRID ONLY
# The first floorplan carries no placed logic yet. Unplaced cells are removed from this session,
# and the rows are filled, so that the estimated power can be spread over them by area.
set removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
filler_placement {FILLER*_ASAP7_75t_L DECAPx*_ASAP7_75t_L}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# POWER BY AREA
# The reorder macros of the top draw 3.0 mW each (IR_MACRO_PIN_MW), one clock pin toggling every
# cycle. The rest of the peak is divided over the die by area: each partition takes its footprint's share, and the
# top's own share, the remainder, is spread over its rows. A partition read alone spreads the
# share that the top's run reported for it (IR_POWER_MW) over its rows and SRAMs.
set blocks {}
set sram_insts {}
set spread_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$level eq "feq_top" && [$master getName] in {fakeram7_128x64 fakeregfile_128x64}} {
    lappend sram_insts $inst
  } elseif {$level eq "feq_top" && [$master isBlock]} {
    lappend blocks $inst
  } else {
    lappend spread_insts $inst
  }
}

set power {}
if {$level eq "feq_top"} {
  set die_area [area_um2 [$block getDieArea]]
  foreach inst $sram_insts {
    dict set power $inst $sram_pin_mw
    set die_area [expr {$die_area - [area_um2 [$inst getBBox]]}]
  }
  set divided_mw [expr {$peak_mw - $sram_pin_mw * [llength $sram_insts]}]
  set rows_mw $divided_mw
  foreach inst $blocks {
    set mw [expr {$divided_mw * [area_um2 [$inst getBBox]] / $die_area}]
    dict set power $inst $mw
    set rows_mw [expr {$rows_mw - $mw}]
  }
} else {
  set rows_mw $::env(IR_POWER_MW)
}
set rows_area 0.0
foreach inst $spread_insts {
  set rows_area [expr {$rows_area + [area_um2 [$inst getBBox]]}]
}
set density [expr {$rows_mw / $rows_area}]
foreach inst $spread_insts {
  dict set power $inst [expr {$density * [area_um2 [$inst getBBox]]}]
}

set level_mw 0.0
dict for {inst mw} $power {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}]
  set level_mw [expr {$level_mw + $mw}]
}

# SOURCES
# The top is fed at its bumps: every node under each 16 um landing on M9. A partition is fed over
# its M6 supply pins, as its parent feeds it.
proc bump_sources {net file} {
  set out [open $file w]
  set count 0
  foreach bterm [[$::block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
        set size [expr {double([$box dx]) / $::dbu}]
        set volts [expr {$net eq "VDD" ? $::supply : 0.0}]
        puts $out [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
        incr count
      }
    }
  }
  close $out
  return $count
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set results {}
foreach net {VDD VSS} {
  set voltages $out_dir/$net.voltage.csv
  if {$level eq "feq_top"} {
    set sources $out_dir/$net.sources.csv
    set bumps [bump_sources $net $sources]
    puts "$net: $bumps bumps"
    analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages -error_file $out_dir/$net.errors.rpt
  } else {
    analyze_power_grid -net $net -source_type FULL -voltage_file $voltages -error_file $out_dir/$net.errors.rpt
  }
  dict set results $net $voltages
}

# WORST DROP
# Read from the voltage of every instance pin, which also gives the place of the worst one.
set report [open $out_dir/grid_ir.rpt w]
puts $report [format "level %s, supply %.2f V, peak %.1f mW for the die, %.2f mW on this level (%d cells removed)" \
  $level $supply $peak_mw $level_mw $removed]
puts $report [format "rows: %.1f um2 at %.5f mW/um2" $rows_area $density]
foreach inst [concat $blocks $sram_insts] {
  puts $report [format "%s %.2f mW" [$inst getName] [dict get $power $inst]]
}
set status pass
dict for {net voltages} $results {
  set in [open $voltages]
  gets $in
  set worst 0.0
  set where ""
  while {[gets $in line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 4} {
      continue
    }
    set volts [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where [join [lrange $fields 0 end-1] ,]
    }
  }
  close $in
  set pct [expr {100.0 * $worst / $supply}]
  if {$pct > $limit_pct} {
    set status fail
  }
  puts $report [format "%s worst drop %.2f mV, %.3f %% of %.2f V (limit %.2f %%) at %s" \
    $net [expr {1000 * $worst}] $pct $supply $limit_pct $where]
}
puts $report "grid IR $status"
close $report
puts [read [open $out_dir/grid_ir.rpt]]
if {$status ne "pass"} {
  error "grid IR over the limit"
}
