# deliberate test bug: a segment of the partition's out_valid net is routed on
# M7, above the partition's layers, in its final database.
set database build/feq_part/14_fill.odb
if {[info exists ::env(FAULT_DB)] && $::env(FAULT_DB) ne ""} {
  set database $::env(FAULT_DB)
}
read_db $database
set block [ord::get_db_block]
set net [$block findNet out_valid]
set wire [$net getWire]
if {$net eq "NULL" || $wire eq "NULL"} {
  error "$database has no routed out_valid net"
}

# ADDED SEGMENT
set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath [[ord::get_db_tech] findLayer M7] ROUTED
$encoder addPoint [expr {$x - 2000}] $y
$encoder addPoint $x $y
$encoder end

write_db $database
