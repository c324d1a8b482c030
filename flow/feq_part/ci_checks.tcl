source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl

read_libraries
read_db $build_dir/8_scan_stitch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# CONSTRAINTS THAT MATCH NOTHING
# tee runs its command as a list, without substitution.
tee -variable sdc_log [list read_sdc $sdc_file]
foreach line [split $sdc_log \n] {
  # Every warning of the timer while reading marks a line that does nothing,
  # most often a name that matches nothing.
  if {[regexp {WARNING STA-|Warning:} $line]} {
    lappend faults "constraint: [string trim $line]"
  }
}
set_layout_parasitics
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
tee -variable setup_log \
  {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
foreach line [split $setup_log \n] {
  if {[regexp {^Warning} $line]} {
    lappend faults "timing: [string trim $line]"
  }
}

# MACROS
# Inside the core, on the manufacturing grid, at R0 or MY, fixed, and free of
# each other.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro: $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "macro: $name stands at [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro: $name leaves the core"
  }
  if {$grid > 1 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    lappend faults "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro: $name overlaps [$other getName]"
    }
  }
}

# SUPPLY PINS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
# The cells are not yet legal in rows here, so the grid is checked as at the
# floorplan, with the macros on it; placed cells are checked after detailed
# placement.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net -error_file [report_file ci_grid_$net.rpt]} message]} {
    lappend faults "supply: $net grid: $message"
  }
}

# VERDICT
set report [open [report_file ci_checks.rpt] w]
foreach fault $faults {
  puts $report $fault
}
puts $report "[llength $faults] faults"
close $report
if {[llength $faults] > 0} {
  puts [join [lrange $faults 0 40] \n]
  error "ci-flow: [llength $faults] faults, listed in [report_file ci_checks.rpt]"
}
puts "ci-flow: no faults"
