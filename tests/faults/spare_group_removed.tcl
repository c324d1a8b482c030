# deliberate test bug: the spare group nearest the middle of the die is gone
# from the top's final database, its cells and tie nets with it.
set database build/feq_top_spares/14_fill.odb
if {[info exists ::env(FAULT_DB)] && $::env(FAULT_DB) ne ""} {
  set database $::env(FAULT_DB)
}
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

# GROUP
set nearest ""
set best 1e30
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+_\d+)_flop$} [$inst getName] -> group]} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $middle_x, ([$box yMin] + [$box yMax]) / 2 - $middle_y)}]
  if {$distance < $best} {
    set best $distance
    set nearest $group
  }
}
if {$nearest eq ""} {
  error "$database holds no spare group"
}

# REMOVAL
# The database refuses to take apart dont_touch cells and nets, so the marks
# go first.
set nets [lmap suffix {low high} {$block findNet ${nearest}_$suffix}]
set cells [lmap inst [$block getInsts] {expr {[string match ${nearest}_* [$inst getName]] ? $inst : [continue]}}]
foreach object [concat $nets $cells] {
  if {$object ne "NULL"} {
    $object setDoNotTouch 0
  }
}
foreach inst $cells {
  odb::dbInst_destroy $inst
}
foreach net $nets {
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
puts "removed $nearest, [llength $cells] cells"

write_db $database
