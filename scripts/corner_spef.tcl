# INPUTS
set database $::env(SPEF_DB)
set corner   $::env(SPEF_CORNER)
set spef     $::env(SPEF_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
if {![file exists $database]} {
  error "missing input $database"
}
file mkdir [file dirname $spef]
read_db $database

# CUT RESISTANCES
# The technology LEF gives the cuts no resistance, so the extraction would
# join layers without any. Each cut takes the kit's value from setRC.tcl,
# given there in kohm, as sign-off's extraction does.
set channel [open $platform/setRC.tcl]
set text [read $channel]
close $channel
set cuts 0
foreach {line layer kohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $text] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kohms}]
  incr cuts
}
if {!$cuts} {
  error "no cut resistance in $platform/setRC.tcl"
}

# EXTRACTION
# The kit has one set of extraction rules, which serves every corner: the
# corner names the file and its process corner, not other wire values.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
