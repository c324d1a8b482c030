# INPUTS
set level    $::env(IR_LEVEL)
set database $::env(IR_DB)
set out_dir  $::env(IR_OUT)
set table    $::env(IR_TABLE)
set scale    $::env(IR_SCALE)
set supply   0.70
set platform $::env(FLOW_HOME)/platforms/asap7
foreach input [list $database $table] {
  if {![file exists $input]} {
    error "missing input $input"
  }
}
file mkdir $out_dir

# POWER TABLE
# Sign-off's table of the workload: a header, then instance, cell, internal,
# switching, leakage and total power in watts, tab-separated.
proc read_table {file} {
  set channel [open $file]
  set header [gets $channel]
  if {[split $header \t] ne {instance cell internal_w switching_w leakage_w total_w}} {
    error "$file: unexpected header $header"
  }
  set watts {}
  set number 1
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "$file line $number: cannot read $line"
    }
    dict set watts [lindex $fields 0] [lindex $fields 5]
  }
  close $channel
  if {![dict size $watts]} {
    error "$file lists no instance"
  }
  return $watts
}

set watts [read_table $table]

# A hardened partition draws its own run's power, on top of what the top's
# table gives its instance.
set block_watts 0.0
if {$level eq "feq_top"} {
  set block_table $::env(IR_BLOCK_TABLE)
  if {![file exists $block_table]} {
    error "missing input $block_table"
  }
  set block_watts [tcl::mathop::+ {*}[dict values [read_table $block_table]]]
}

# VIEWS
# Without Liberty the solver drew no current from the cells (0.5 uV of drop at
# 463 mW), so the typical views are read. Every instance gets its power below,
# so that the views add none.
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $database
source $platform/setRC.tcl
# The kit gives M8 and M9 no resistance; sign-off takes 0.01 kohm/um at minimum width for both.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set level_watts 0.0
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set power [expr {[dict exists $watts $name] ? [dict get $watts $name] : 0.0}]
  if {[dict exists $watts $name]} {
    incr matched
  }
  if {[[$inst getMaster] getName] eq "feq_part"} {
    set power [expr {$power + $block_watts}]
  }
  set power [expr {$power * $scale}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set level_watts [expr {$level_watts + $power}]
}
if {$matched != [dict size $watts]} {
  error "[expr {[dict size $watts] - $matched}] instances of $table are not in $database"
}

# SOURCES
# The top is fed at its bumps, every node under each 16 um landing on M9; a
# partition over its M6 supply pins, as its parent feeds it.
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
        puts $out [format "%.3f, %.3f, %.3f, %.3f" $x $y $size [expr {$net eq "VDD" ? $::supply : 0.0}]]
        incr count
      }
    }
  }
  close $out
  if {!$count} {
    error "$net has no bump landing on M9"
  }
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  if {$level eq "feq_top"} {
    bump_sources $net $out_dir/$net.sources.csv
    analyze_power_grid -net $net -vsrc $out_dir/$net.sources.csv -voltage_file $out_dir/$net.voltage.csv \
      -error_file $out_dir/$net.errors.rpt
  } else {
    analyze_power_grid -net $net -source_type FULL -voltage_file $out_dir/$net.voltage.csv \
      -error_file $out_dir/$net.errors.rpt
  }
}

set report [open $out_dir/power.rpt w]
puts $report [format "level %s, %.2f mW at %.2f times the table %s, %d of %d instances listed" \
  $level [expr {1e3 * $level_watts}] $scale $table $matched [llength [$block getInsts]]]
close $report
