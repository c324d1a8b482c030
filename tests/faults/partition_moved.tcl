# deliberate test bug: u_part0 stands 2.16 um further south in the top's final
# database, which widens the west channel between it and u_part1.
set database build/feq_top/14_fill.odb
if {[info exists ::env(FAULT_DB)] && $::env(FAULT_DB) ne ""} {
  set database $::env(FAULT_DB)
}
read_db $database
set block [ord::get_db_block]
set inst [$block findInst u_part0]
if {$inst eq "NULL"} {
  error "$database has no u_part0"
}

# MOVE
# The database holds the partition FIRM, which refuses a new origin, so it is
# placed for the move and made FIRM again.
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y - round(2.16 * [$block getDbUnitsPerMicron])}]
$inst setPlacementStatus FIRM

write_db $database
