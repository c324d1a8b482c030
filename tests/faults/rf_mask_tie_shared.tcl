# deliberate test bug: the second coefficient register file's upper mask pins
# hang on the first one's tie cell, and its own second tie cell is gone.
set database build/feq_part_rf/14_fill.odb
if {[info exists ::env(FAULT_DB)] && $::env(FAULT_DB) ne ""} {
  set database $::env(FAULT_DB)
}
read_db $database
set block [ord::get_db_block]

set first {u_coef.g_ram\[0\].u_sram.u_ram}
set second {u_coef.g_ram\[1\].u_sram.u_ram}
set shared [$block findNet ${first}_mask_high0]
set own [$block findNet ${second}_mask_high1]
set tie [$block findInst ${second}_mask_tie1]
if {$shared eq "NULL" || $own eq "NULL" || $tie eq "NULL"} {
  error "$database lacks the mask ties of $first or $second"
}

# RECONNECTION
# The marks that keep repairs off the ties go first.
foreach object [list $shared $own $tie] {
  $object setDoNotTouch 0
}
set moved 0
foreach iterm [$own getITerms] {
  if {[string match wmask_in* [[$iterm getMTerm] getName]]} {
    $iterm disconnect
    $iterm connect $shared
    incr moved
  }
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $own
puts "moved $moved mask pins of $second onto ${first}_mask_high0"

write_db $database
