source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl

load_stage 2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]

# FLOORPLAN FROM THE PARTITIONS
# The channels' mouths and the column's foot are read from where the
# partitions stand.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "feq_part"} {
    dict set part_box [$inst getName] [$inst getBBox]
  }
}
set channel_low  [expr {double([[dict get $part_box u_part0] yMax]) / $dbu}]
set channel_high [expr {double([[dict get $part_box u_part1] yMin]) / $dbu}]
set column_low   [expr {double([[dict get $part_box u_part0] xMax]) / $dbu}]
set column_high  [expr {double([[dict get $part_box u_part3] xMin]) / $dbu}]
set south_high   [expr {double([[dict get $part_box u_part0] yMin]) / $dbu}]

# PIN GROUPS
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}

set claimed {}
proc group_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach name $::signal_ports {
      if {[string match $pattern $name] && $name ni $::claimed} {
        lappend matched $name
      }
    }
    if {$matched eq {}} {
      error "pin pattern $pattern matches no port"
    }
    set matched [lsort -dictionary $matched]
    lappend ports {*}$matched
    lappend ::claimed {*}$matched
  }
  return $ports
}

# The stream enters at the west channel's mouth and leaves at the east
# channel's, in bit order from south to north. APB, the reset and scan come in
# at the column's foot, west to east.
set west_ports  [group_ports {in_valid in_sym in_train in_data*}]
set east_ports  [group_ports {out_valid out_sym out_train out_data*}]
set south_ports [group_ports {rst_n apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr*
  apb_pwdata* apb_prdata* apb_pready apb_pslverr scan_en scan_in* scan_out*}]
set clock_ports [group_ports {clk}]
foreach name $signal_ports {
  if {$name ni $claimed} {
    error "port $name belongs to no pin group"
  }
}

# SLOTS
# Every other track of two layers, merged in order along the edge and spread
# evenly over the stretch, 0.5 um clear of each end.
proc track_slots {layers low high} {
  set slots {}
  foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set grid [$::block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set positions [$grid getGridY]
    } else {
      set positions [$grid getGridX]
    }
    set index 0
    foreach position $positions {
      set um [expr {double($position) / $::dbu}]
      if {$um >= $low + 0.5 && $um <= $high - 0.5 && $index % 2 == 0} {
        lappend slots [list $um $name]
      }
      if {$um >= $low + 0.5} {
        incr index
      }
    }
  }
  return [lsort -real -index 0 $slots]
}

proc spread_pins {ports slots edge} {
  set count [llength $ports]
  set free [llength $slots]
  if {$count > $free} {
    error "$count pins do not fit the $free slots on the $edge edge"
  }
  set index 0
  foreach name $ports {
    lassign [lindex $slots [expr {int(($index + 0.5) * $free / $count)}]] position layer
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $::die_width $position] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

spread_pins $west_ports [track_slots $pin_layers_ew $channel_low $channel_high] west
spread_pins $east_ports [track_slots $pin_layers_ew $channel_low $channel_high] east
spread_pins $south_ports [track_slots $pin_layers_ns $column_low $column_high] south

# The clock enters at the south-west corner, in the mouth of the south channel
# that carries its trunk to the column.
spread_pins $clock_ports [track_slots {M4} [expr {$south_high / 2 - 1}] [expr {$south_high / 2 + 1}]] west

save_stage 3_pins
