source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl
set eco $::env(ECO_NAME)

# SCRATCH SESSION
# The router moves the wires of neighbouring nets to make way, whatever their
# wire type, so the patched layout is read from its DEF into a session of its
# own, in which every net but the changed ones is held as a special net. Only
# the changed nets' wiring leaves this session. Reading the database instead
# of the DEF stopped the tool.
read_physical
read_lef $::env(FLOW_PART_LEF)
read_def $build_dir/12_${eco}_patch.def
set block [ord::get_db_block]

set changed [dict create]
set channel [open $build_dir/12_${eco}_patch.nets]
foreach name [split [string trim [read $channel]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the patched DEF"
  }
  dict set changed $name $net
}
close $channel

# HELD NETS
# Each shape of a held net's wire, segments, patches and vias alike, becomes
# a special box of the same size, so the router sees it as a fixed obstacle.
set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held 0
set held_boxes 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
    $net setSpecial
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
if {$unrouted ne {}} {
  error "held nets without wires in the base: [join [lrange $unrouted 0 19] { }]"
}
puts "held $held nets as $held_boxes special boxes; routing [dict size $changed] changed nets"

# ROUTING
# M7 to M9 and the vias from V6 up belong to the masks that the change must
# leave as they are, so the changed nets stay on M2 to M6.
set_routing_layers -signal M2-M6
foreach {layer adjustment} {M2 0.20 M3 0.10 M4 0.20 M5 0.15 M6 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -variable route_log {global_route -critical_nets_percentage 0 -verbose}
detailed_route -no_timing -output_drc [report_file ${eco}_route_drc.rpt] -verbose 1

# Every changed net with two pins or more must now have a wire.
set missing {}
dict for {name net} $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend missing $name
  }
}
if {$missing ne {}} {
  error "changed nets left without wires: [join $missing { }]"
}

set channel [open [report_file ${eco}_route_drc.rpt]]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set channel [open [report_file detail_route_summary.rpt] w]
puts $channel "router violations $violations"
close $channel
set overflow "not reported"
if {[regexp {Final congestion report:.*?\nTotal\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> horizontal vertical total]} {
  set overflow "$total tracks (horizontal $horizontal, vertical $vertical)"
}
set channel [open [report_file global_route_summary.rpt] w]
puts $channel "overflow after repair  $overflow"
close $channel

write_def $build_dir/12_${eco}_route.def
record_runtime 12_${eco}_route
