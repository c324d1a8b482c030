source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl

load_stage 2_macros

set block [ord::get_db_block]

# PIN ORDER
# Every signal pin lies on the east edge, which faces the central column.
# From south to north the groups follow the data flow: the input lane and the
# lower edge exchange, the static inputs, the pilot correlation, the clock at
# the middle, the phasors, status and scan outputs, the upper edge exchange
# and the output lane.
set south_groups {
  {in_valid in_sym in_train in_data*}
  {edge_lo_in_* edge_lo_out_*}
  {rst_n part_id* cfg_* scan_en scan_in*}
  {cpe_corr_*}
}
set north_groups {
  {cpe_phasor_*}
  {sts_* scan_out*}
  {edge_hi_in_* edge_hi_out_*}
  {out_valid out_sym out_train out_data*}
}

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend signal_ports [$bterm getName]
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
    # Dictionary order puts bus bits in ascending order, south to north.
    set matched [lsort -dictionary $matched]
    lappend ports {*}$matched
    lappend ::claimed {*}$matched
  }
  return $ports
}

set south [lmap group $south_groups {group_ports $group}]
set north [lmap group $north_groups {group_ports $group}]
lappend claimed clk
foreach name $signal_ports {
  if {$name ni $claimed} {
    error "port $name belongs to no pin group"
  }
}

# TRACKS
# Pins sit on M4 tracks (offset 0.012 um, pitch 0.048 um). Groups are parted
# by a gap of eight tracks, and 1 um at each corner stays free.
set track_offset 0.012
set track_pitch  0.048
set group_gap    8
set corner_tracks [expr {int(ceil(1.0 / $track_pitch))}]
set last_track   [expr {int(floor(($core_height - $track_offset) / $track_pitch))}]
set middle_track [expr {int(round(($core_height / 2 - $track_offset) / $track_pitch))}]

proc spread {groups first last} {
  set count 0
  foreach group $groups {
    incr count [llength $group]
  }
  set slots [expr {$count + $::group_gap * ([llength $groups] - 1)}]
  set step [expr {($last - $first) / double($slots)}]
  if {$step < 2} {
    error "$count pins do not fit between tracks $first and $last"
  }
  set tracks {}
  set slot 0.5
  foreach group $groups {
    foreach name $group {
      lappend tracks $name [expr {$first + int(floor($slot * $step))}]
      set slot [expr {$slot + 1}]
    }
    set slot [expr {$slot + $::group_gap}]
  }
  return $tracks
}

set placements [spread $south $corner_tracks [expr {$middle_track - $group_gap}]]
lappend placements {*}[spread $north [expr {$middle_track + $group_gap}] [expr {$last_track - $corner_tracks}]]
lappend placements clk $middle_track

foreach {name track} $placements {
  place_pin -pin_name $name -layer $pin_layer -force_to_die_boundary \
    -location [list $core_width [expr {$track_offset + $track * $track_pitch}]]
}

save_stage 3_pins
