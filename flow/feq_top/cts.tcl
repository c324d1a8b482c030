source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../common/reports.tcl
source [file dirname [info script]]/../common/shift_hold.tcl
source [file dirname [info script]]/levels.tcl

load_stage 9_detail_place {ss ff}
read_partition_views

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um. The trunk and branches run
# on the upper layers, so they are priced as M6 across and as the mean of
# M5 and M7 upright, where the column and the runs over the partitions go.
set clock_rc_layers {M5 M6 M7}
set_wire_rc -clock -layers $clock_rc_layers
estimate_parasitics -placement

# FLOORPLAN POINTS
# The trunk's corners are read from where the partitions and SRAMs stand:
# the middle of the south channel, the middle of the lane between the west
# and east SRAM pairs, and the level of the west and east channels.
foreach quarter {0 1 2 3} {
  set part_box($quarter) [[$block findInst u_part$quarter] getBBox]
}
set west_rams_x 0
set east_rams_x [$die xMax]
set column_middle [expr {([$part_box(0) xMax] + [$part_box(3) xMin]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "feq_part"} {
    set box [$inst getBBox]
    if {[$box xMax] <= $column_middle} {
      set west_rams_x [expr {max($west_rams_x, [$box xMax])}]
    } else {
      set east_rams_x [expr {min($east_rams_x, [$box xMin])}]
    }
  }
}
set trunk_x [to_um [expr {($west_rams_x + $east_rams_x) / 2}]]
set south_y [to_um [expr {[$part_box(0) yMin] / 2}]]
set channel_y [to_um [expr {([$part_box(0) yMax] + [$part_box(1) yMin]) / 2}]]
set die_width [to_um [$die xMax]]
puts [format "trunk along y %.2f um, up x %.2f um to the hub at y %.2f um" $south_y $trunk_x $channel_y]

# SINKS
# The loads of the clock port are parted into the groups that the tree
# balances, and each group's sinks are the register and SRAM clock pins and
# partition pins at its end.
set clock_net [[$block findBTerm clk] getNet]
set loads [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq "feq_part"} {
    dict lappend loads [partition_group $inst] $iterm
  } elseif {[string match ICG* [$master getName]]} {
    set group [gate_group $inst]
    dict lappend loads $group $iterm
    if {$group ne "srams"} {
      dict lappend gated_nets $group [[$inst findITerm GCLK] getNet]
    }
  } elseif {[$master isSequential]} {
    dict lappend loads [register_group $inst] $iterm
  } else {
    error "clk reaches [$inst getName] ([$master getName]), which belongs to no group"
  }
}
set sinks [clock_groups]
if {[lsort [dict keys $sinks]] ne [lsort [dict keys $loads]]} {
  error "the clock's loads and its sinks fall into different groups"
}
dict for {group pins} $sinks {
  puts [format "group %-16s %5d sinks" $group [llength $pins]]
}

# TRUNK AND BRANCHES
# Buffers of the trunk and the branches are placed here, one every
# clock_step um along the wire. Each new buffer drives a net of its own.
# SLVT keeps the spread between corners like that of the partition's tree.
set trunk_cell BUFx12f_ASAP7_75t_SL
set clock_step 50.0
set placed_cells {}
set trunk_nets {}
# A buffer and its output net must not share a name, which the netlist
# readers of sign-off refuse; the net takes the suffix.
proc clock_buffer {name master x y input} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$cell findITerm A] connect $input
  [$cell findITerm Y] connect $output
  set width [[$cell getMaster] getWidth]
  $cell setLocation [expr {[um $x] - $width / 2}] [um $y]
  $cell setPlacementStatus PLACED
  lappend ::placed_cells $cell
  lappend ::trunk_nets $output
  return $output
}

# A straight run from one point to another, in steps of at most clock_step.
proc clock_run {name from to input} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / $::clock_step - 1e-6)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
    set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
    set net [clock_buffer ${name}_$step $::trunk_cell $x $y $net]
  }
  return $net
}

foreach group_loads [dict values $loads] {
  foreach load $group_loads {
    $load disconnect
  }
}
$clock_net setSigType CLOCK
lappend trunk_nets $clock_net

# The root stands just inside the pin. The trunk then runs east along the
# south channel to the column's foot and north to the channels' level, where
# its last buffer is the hub of every branch.
set root_offset 1.0
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_y [to_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set net [clock_buffer clock_root $trunk_cell $root_offset $pin_y $clock_net]
set net [clock_run clock_south [list $root_offset $pin_y] [list $trunk_x $south_y] $net]
set hub [clock_run clock_column [list $trunk_x $south_y] [list $trunk_x $channel_y] $net]

# Partition rows: one buffer in the lane level with each row's pins, which
# drives the pins of the west and east partition of that row.
set entry [dict create]
foreach row {south north} {
  set first [lindex [dict get $loads partitions_$row] 0]
  set pin_y [to_um [expr {([[$first getBBox] yMin] + [[$first getBBox] yMax]) / 2}]]
  set net [clock_buffer clock_partitions_$row $trunk_cell $trunk_x $pin_y $hub]
  foreach load [dict get $loads partitions_$row] {
    $load connect $net
  }
  dict set entry partitions_$row clock_partitions_$row
}

# Channels: a chain along each channel to the middle of its mouth, whose last
# buffer drives the port registers' tap net.
set mouth_middle [expr {$mouth_length / 2}]
foreach side {west east} {
  set end_x [expr {$side eq "west" ? $mouth_middle : $die_width - $mouth_middle}]
  set first_x [expr {$side eq "west" ? $trunk_x - $clock_step : $trunk_x + $clock_step}]
  set net [clock_buffer clock_${side}_0 $trunk_cell $first_x $channel_y $hub]
  set net [clock_run clock_$side [list $first_x $channel_y] [list $end_x $channel_y] $net]
  foreach load [dict get $loads $side] {
    $load connect $net
  }
  dict set entry $side clock_${side}_0
  dict set tap_nets $side $net
}

# Column groups: a branch buffer beside the hub for the column's registers,
# each clock gate and the SRAM gates.
set offset 1
foreach group [dict keys $loads] {
  if {$group in {west east partitions_south partitions_north}} {
    continue
  }
  set net [clock_buffer clock_$group $trunk_cell $trunk_x [expr {$channel_y + $offset * 0.54}] $hub]
  set offset [expr {$offset > 0 ? -$offset : 1 - $offset}]
  foreach load [dict get $loads $group] {
    $load connect $net
  }
  dict set entry $group clock_$group
  if {$group ne "srams" || [llength [dict get $loads $group]] > 1} {
    dict set tap_nets $group $net
  }
}
# A group with several gates, as the APB's banks in release 1.4, gets a tap
# below each of them.
dict for {group gated} $gated_nets {
  if {[llength $gated] == 1} {
    dict set tap_nets ${group}_gated [lindex $gated 0]
  } else {
    set index 0
    foreach net $gated {
      dict set tap_nets ${group}_gated_$index $net
      incr index
    }
  }
}

# SRAM GATES
# Each SRAM clock pin loads its gate with 25 fF, which the synthesized gate
# drives with a slew far over the limit at the clock pins. The gates are
# raised to a stronger cell of the same function.
set sram_gate_cell ICGx4_ASAP7_75t_SL
foreach iterm [dict get $loads srams] {
  set gate [$iterm getInst]
  if {![$gate swapMaster [$db findMaster $sram_gate_cell]]} {
    error "[$gate getName] cannot take $sram_gate_cell"
  }
}

global_connect
detailed_placement
foreach cell $placed_cells {
  $cell setPlacementStatus FIRM
}

# LEAF TREES
# The tree builder works below the tap nets only: the port registers at each
# mouth, the column's registers, the registers behind each data clock gate,
# the SRAM gates, and the APB clock.
set tap_names [lmap net [dict values $tap_nets] {$net getName}]
set apb_clock_net [[$block findBTerm apb_clk] getNet]
lappend tap_names [$apb_clock_net getName]
foreach iterm [$apb_clock_net getITerms] {
  if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend tap_names [[[[$iterm getInst] findITerm GCLK] getNet] getName]
  }
}
foreach net $trunk_nets {
  if {[$net getName] ni $tap_names} {
    set_dont_touch [get_nets [$net getName]]
  }
}
foreach cell $placed_cells {
  set_dont_touch [get_cells [$cell getName]]
}
set leaf_buffers {}
foreach size {4 6f 8 12f} {
  lappend leaf_buffers BUFx${size}_ASAP7_75t_SL
}
set leaf_skew 20
clock_tree_synthesis -clk_nets $tap_names -buf_list $leaf_buffers -max_skew $leaf_skew -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_groups [report_file cts_groups_unbalanced.rpt] $sinks

# BALANCE
# Every group is delayed to the latest one at SS by pad buffers between the
# hub and its entry. The partitions' rows set the target by design: their
# branches end at the pins, and the view's latency comes on top. A group
# takes one pad a round while the pad, by the step that the group's last pad
# gave, brings it closer to the target.
set pad_cell BUFx4_ASAP7_75t_SL
set pad_step 14.0
set balance_rounds 12

# Every group is balanced to the same target. An earlier run clocked the
# west mouth's port registers 15 ps ahead to save hold buffers; on extracted
# wires they came out 45.5 ps before the mean arrival, over sign-off's 44 ps
# for registers on port paths.
set clock_offsets {}

set pad_count 0
proc insert_pad {group} {
  set entry_cell [$::block findInst [dict get $::entry $group]]
  set input [$entry_cell findITerm A]
  set net [$input getNet]
  set location [$entry_cell getLocation]
  incr ::pad_count
  set name clock_pad_$::pad_count
  unset_dont_touch [get_cells [$entry_cell getName]]
  unset_dont_touch [get_nets [$net getName]]
  $input disconnect
  set cell [odb::dbInst_create $::block [$::db findMaster $::pad_cell] $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  $input connect $output
  $cell setLocation [lindex $location 0] [lindex $location 1]
  $cell setPlacementStatus PLACED
  lappend ::placed_cells $cell
  lappend ::trunk_nets $output
  dict set ::entry $group $name
  foreach object [list [get_cells [list $name [$entry_cell getName]]] [get_nets [list [$output getName] [$net getName]]]] {
    set_dont_touch $object
  }
}

proc group_means {corner} {
  set means [dict create]
  dict for {group pins} $::sinks {
    dict set means $group [lindex [group_latency $pins $corner] 0]
  }
  return $means
}

set means [group_means ss]
set target [tcl::mathfunc::max {*}[dict values $means]]
set steps [dict create]
dict for {group mean} $means {
  dict set steps $group $pad_step
}
proc group_target {group} {
  if {[dict exists $::clock_offsets $group]} {
    return [expr {$::target + [dict get $::clock_offsets $group]}]
  }
  return $::target
}

for {set round 1} {$round <= $balance_rounds} {incr round} {
  set padded {}
  dict for {group mean} $means {
    if {[group_target $group] - $mean > [dict get $steps $group] / 2} {
      insert_pad $group
      lappend padded $group
    }
  }
  if {$padded eq {}} {
    break
  }
  estimate_parasitics -placement
  set before $means
  set means [group_means ss]
  foreach group $padded {
    dict set steps $group [expr {max(1.0, [dict get $means $group] - [dict get $before $group])}]
  }
  puts [format "balance round %d: one pad more on %s" $round [join $padded {, }]]
}

# TRIM
# The last pad of each group takes the size that brings the group nearest
# its target. Hold buffers are among the sizes, for the longer steps.
set trim_cells {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f HB1xp67 HB2xp67} {
  lappend trim_cells ${size}_ASAP7_75t_SL
}
dict for {group name} $entry {
  if {![string match clock_pad_* $name]} {
    continue
  }
  set pad [$block findInst $name]
  set best [list [expr {abs([dict get $means $group] - [group_target $group])}] [[$pad getMaster] getName]]
  unset_dont_touch [get_cells $name]
  foreach master $trim_cells {
    $pad swapMaster [$db findMaster $master]
    estimate_parasitics -placement
    set mean [lindex [group_latency [dict get $sinks $group] ss] 0]
    if {abs($mean - [group_target $group]) < [lindex $best 0]} {
      set best [list [expr {abs($mean - [group_target $group])}] $master]
    }
  }
  $pad swapMaster [$db findMaster [lindex $best 1]]
  set_dont_touch [get_cells $name]
}
estimate_parasitics -placement
set means [group_means ss]
dict for {group mean} $means {
  puts [format "group %-16s %6.1f ps at SS, %+5.1f ps from its target %.1f ps" $group $mean \
    [expr {$mean - [group_target $group]}] [group_target $group]]
}

global_connect
detailed_placement
foreach cell $placed_cells {
  $cell setPlacementStatus FIRM
}

# TRUNK RULE
# Trunk and branch nets, down to the tap nets, get double spacing on the
# clock layers. The width stays: the kit's deck forbids even multiples of
# the least width on M4 to M7 (rule W.3), and the router lays a rule of
# three times the width as a taper of the least width anyway.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set ruled 0
foreach net $trunk_nets {
  if {[$net getName] ni $tap_names} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_dont_touch [get_nets [$net getName]]
    incr ruled
  }
}
puts "$ruled trunk and branch nets on the rule clock_trunk, $pad_count pad buffers"

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which
# exists only now.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_groups [report_file cts_groups_built.rpt] $sinks

# REPAIR
# Setup at SS and hold at FF, with the SRAMs' typical view and the
# partitions' views of both corners loaded. The hold margin covers the step
# from estimated to extracted wires.
set setup_margin $cts_setup_margin
set hold_margin 15
# Slew gets a fifth in hand, and the scan enable's tree is repaired with the
# rest: on extracted wires its last stages into the common-phase unit and the
# edge exchange came out at 365 ps and 376 ps against the flops' 320 ps.
repair_case_ports -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_remap
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold cts $hold_margin
detailed_placement
check_placement -verbose -report_file_name [report_file cts_placement_faults.rpt]

estimate_parasitics -placement
report_cts -out_file [report_file cts_cells.rpt]
report_clock_groups [report_file cts_groups.rpt] $sinks
report_stage_timing cts
report_crossings [report_file cts_crossings.rpt]

save_stage 10_cts
