# SPARE GROUPS
# Sourced by a level's scan stitch when spares are on, after global placement
# and before the chains are stitched, so that the groups' flops join the
# chains like any other flop.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# CELL TYPES
# A kit cell's name gives its function, drive and threshold
# (NAND2x1_ASAP7_75t_R, BUFx12f_ASAP7_75t_SL, HB1xp67_ASAP7_75t_L).
proc spare_split_master {name} {
  if {[regexp {^([A-Z0-9]+)x(p?[0-9][0-9p]*)f?_ASAP7_75t_([A-Z]+)$} $name -> function drive vt]} {
    return [list $function $drive $vt]
  }
  return {}
}

proc spare_drive_value {drive} {
  if {[string index $drive 0] eq "p"} {
    set drive 0$drive
  }
  return [string map {p .} $drive]
}

proc spare_most {counts} {
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

# The gates take the threshold and the drive that most logic cells of the
# level have; the flop is the scan flop that most of its registers became.
set vt_counts [dict create]
set drive_counts [dict create]
set flop_counts [dict create]
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set parts [spare_split_master [$master getName]]
  if {[$master isBlock] || $parts eq {}} {
    continue
  }
  lassign $parts function drive vt
  if {$function eq "SDFH"} {
    dict incr flop_counts [$master getName]
  } elseif {![$master isSequential] && $function ni {TIELO TIEHI ICG}} {
    dict incr vt_counts $vt
    dict incr drive_counts $drive
    incr logic_cells
  }
}
if {!$logic_cells || ![dict size $flop_counts]} {
  error "no logic cells or scan flops to take the spares' types from"
}
set spare_vt [spare_most $vt_counts]
set spare_drive [spare_most $drive_counts]
set spare_flop [spare_most $flop_counts]

# Each gate is the cell of that function and threshold whose drive is
# nearest; the kit has no BUFx1, for one.
proc spare_master {function} {
  set best {}
  foreach lib [$::db getLibs] {
    foreach master [$lib getMasters] {
      set parts [spare_split_master [$master getName]]
      if {$parts eq {} || [lindex $parts 0] ne $function || [lindex $parts 2] ne $::spare_vt} {
        continue
      }
      set value [spare_drive_value [lindex $parts 1]]
      set distance [expr {abs(log($value) - log([spare_drive_value $::spare_drive]))}]
      if {$best eq {} || $distance < [lindex $best 0] - 1e-9
          || (abs($distance - [lindex $best 0]) < 1e-9 && $value > [lindex $best 2])} {
        set best [list $distance [$master getName] $value]
      }
    }
  }
  if {$best eq {}} {
    error "the kit has no $function cell at threshold $::spare_vt"
  }
  return [lindex $best 1]
}

set spare_masters [dict create]
foreach {kind key function tie} $spare_kinds {
  dict set spare_masters $kind [expr {$function eq "SDFH" ? $spare_flop : [spare_master $function]}]
}

set spare_report_channel [open [report_file spare_groups.rpt] w]
proc spare_report {line} {
  puts $line
  puts $::spare_report_channel $line
}
spare_report [format "logic cells %d: threshold %s on %.1f %%, drive x%s on %.1f %%; flops become %s" $logic_cells \
  $spare_vt [expr {100.0 * [dict get $vt_counts $spare_vt] / $logic_cells}] $spare_drive \
  [expr {100.0 * [dict get $drive_counts $spare_drive] / $logic_cells}] $spare_flop]
spare_report "group cells: [join [lsort -unique [dict values $spare_masters]] {, }]"

# FREE SITES
# Site centres of the covered region, one a micron along each row. Those
# outside the placement blockages are where a group may stand.
set sample_step [expr {round(1.0 * $dbu)}]
set boxes [spare_covered_boxes $block $design]
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_blocked {x y} {
  foreach box $::blockages {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set samples {}
set bucket_size [expr {round(3.0 * $dbu)}]
set free_buckets [dict create]
foreach stretch [spare_row_stretches $block $boxes] {
  lassign $stretch y first last
  for {set x $first} {$x <= $last} {incr x $sample_step} {
    lappend samples [list $x $y]
    if {![spare_blocked $x $y]} {
      dict lappend free_buckets "[expr {$x / $bucket_size}],[expr {$y / $bucket_size}]" [list $x $y]
    }
  }
}
if {![llength $samples]} {
  error "the covered region holds no site"
}

# The free site nearest a point, within a distance, or nothing.
proc spare_snap {x y limit} {
  set reach [expr {int(ceil(double($limit) / $::bucket_size))}]
  set column [expr {$x / $::bucket_size}]
  set row [expr {$y / $::bucket_size}]
  set best {}
  set best_distance [expr {double($limit) * $limit}]
  for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
    for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
      if {![dict exists $::free_buckets "$i,$j"]} {
        continue
      }
      foreach site [dict get $::free_buckets "$i,$j"] {
        lassign $site sx sy
        set distance [expr {double($sx - $x) * ($sx - $x) + double($sy - $y) * ($sy - $y)}]
        if {$distance <= $best_distance} {
          set best_distance $distance
          set best $site
        }
      }
    }
  }
  return $best
}

proc spare_centres {patterns} {
  set centres {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
      }
    }
  }
  return $centres
}

proc spare_nearest {x y points} {
  set best 1e30
  foreach point $points {
    lassign $point px py
    set best [expr {min($best, double($px - $x) * ($px - $x) + double($py - $y) * ($py - $y))}]
  }
  return [expr {sqrt($best)}]
}

# CHANGED LOGIC
# The cells that the next metal fix is known to change; the grid is denser
# around them.
set eco_centres [spare_centres $spare_eco_cells]
if {[llength $spare_eco_cells] && ![llength $eco_centres]} {
  error "no cell matches the changed logic $spare_eco_cells"
}

# GRID
# Each box of the covered region gets a main grid of whole steps no longer
# than spare_pitch, centred in the box, and a fine grid spare_dense_factor
# times denser whose every spare_dense_factor-th line is the main grid. A
# group is named by its fine row and column; the boxes take columns of their
# own.
set design_reach [expr {$spare_design_reach * $dbu}]
set dense_reach [expr {$spare_dense_reach * $dbu}]
set pitch [expr {$spare_pitch * $dbu}]
set factor $spare_dense_factor
set half [expr {$factor / 2}]
set grid_points {}
set column_offset 0
set fine_step 1e30
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set steps_x [expr {max(1, int(ceil(($x1 - $x0) / $pitch - 1e-6)))}]
  set steps_y [expr {max(1, int(ceil(($y1 - $y0) / $pitch - 1e-6)))}]
  set step_x [expr {double($x1 - $x0) / $steps_x}]
  set step_y [expr {double($y1 - $y0) / $steps_y}]
  set fine_x [expr {$step_x / $factor}]
  set fine_y [expr {$step_y / $factor}]
  set fine_step [expr {min($fine_step, $fine_x, $fine_y)}]
  set columns [expr {$factor * ($steps_x - 1) + 2 * $half + 1}]
  set rows [expr {$factor * ($steps_y - 1) + 2 * $half + 1}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round($x0 + $step_x / 2 + ($column - $half) * $fine_x)}]
      set y [expr {round($y0 + $step_y / 2 + ($row - $half) * $fine_y)}]
      set main [expr {($row - $half) % $factor == 0 && ($column - $half) % $factor == 0}]
      lappend grid_points [list $row [expr {$column + $column_offset}] $x $y $main [expr {min($step_x, $step_y) / 2}]]
    }
  }
  incr column_offset $columns
}

set groups [dict create]
set min_gap [expr {$fine_step / 2}]
proc spare_take {row column site source} {
  set name "spare_${row}_$column"
  if {$site eq {} || [dict exists $::groups $name]} {
    return 0
  }
  lassign $site x y
  dict for {other entry} $::groups {
    lassign $entry ox oy
    if {hypot($ox - $x, $oy - $y) < $::min_gap} {
      return 0
    }
  }
  dict set ::groups $name [list $x $y $source]
  return 1
}

# Around the changed logic every fine point takes a group, elsewhere the
# main points. A point on a macro, its halo or a blockage moves to the
# nearest free site within half its step.
foreach point $grid_points {
  lassign $point row column x y main main_snap
  if {[llength $eco_centres] && [spare_nearest $x $y $eco_centres] <= $dense_reach} {
    spare_take $row $column [spare_snap $x $y [expr {$fine_step / 2}]] dense
  }
}
foreach point $grid_points {
  lassign $point row column x y main main_snap
  if {$main && (![llength $eco_centres] || [spare_nearest $x $y $eco_centres] > $dense_reach)} {
    spare_take $row $column [spare_snap $x $y $main_snap] grid
  }
}

# The fine points nearest the middle of each named unit.
proc spare_by_distance {x y} {
  return [lsort -real -index 0 [lmap point $::grid_points {
    list [expr {hypot([lindex $point 2] - $x, [lindex $point 3] - $y)}] {*}$point
  }]]
}

foreach {pattern count} $spare_units {
  set centres [spare_centres [list $pattern]]
  if {![llength $centres]} {
    error "no cell matches the unit $pattern"
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0}]] / double([llength $centres]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 1}]] / double([llength $centres]))}]
  set added 0
  foreach point [spare_by_distance $x $y] {
    lassign $point distance row column px py
    if {[spare_take $row $column [spare_snap $px $py [expr {$fine_step / 2}]] "unit $pattern"]} {
      incr added
    }
    if {$added == $count} {
      break
    }
  }
  if {$added < $count} {
    error "only $added of $count groups found room around $pattern"
  }
}

# COVERAGE
# Every site must lie within the design reach of a group, which leaves the
# legalizer room before the rule is judged. Where one does not, of the fine
# points within reach of the site farthest from any group, the one that
# brings the most such sites in reach gets a group.
set distances {}
set group_points [lmap entry [dict values $groups] {lrange $entry 0 1}]
foreach sample $samples {
  lassign $sample x y
  lappend distances [spare_nearest $x $y $group_points]
}

for {set round 1} {$round <= 200} {incr round} {
  set worst [tcl::mathfunc::max {*}$distances]
  if {$worst <= $design_reach} {
    break
  }
  lassign [lindex $samples [lsearch -exact -real $distances $worst]] wx wy
  set uncovered {}
  foreach sample $samples distance $distances {
    if {$distance > $design_reach} {
      lappend uncovered $sample
    }
  }
  set best {}
  foreach point [spare_by_distance $wx $wy] {
    lassign $point distance row column px py
    if {$distance > $design_reach + $fine_step} {
      break
    }
    if {[dict exists $groups "spare_${row}_$column"]} {
      continue
    }
    set site [spare_snap $px $py [expr {$fine_step / 2}]]
    if {$site eq {}} {
      continue
    }
    lassign $site sx sy
    if {hypot($sx - $wx, $sy - $wy) > $design_reach} {
      continue
    }
    set covered 0
    foreach sample $uncovered {
      lassign $sample ux uy
      if {hypot($ux - $sx, $uy - $sy) <= $design_reach} {
        incr covered
      }
    }
    if {$best eq {} || $covered > [lindex $best 0]} {
      set best [list $covered $row $column $site]
    }
  }
  if {$best eq {} || ![spare_take {*}[lrange $best 1 3] fill]} {
    error "no group can reach the site at ([spare_um $wx], [spare_um $wy]), [spare_um $worst] um from the nearest"
  }
  lassign [lindex $best 3] sx sy
  set distances [lmap sample $samples distance $distances {
    lassign $sample x y
    expr {min($distance, hypot($x - $sx, $y - $sy))}
  }]
}

# CLOCKS
# Spare flops hang on the clock port's net, ahead of every clock gate. The
# groups nearest the APB logic take the APB clock and join its chain.
proc spare_port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on the port $name"
  }
  return [$bterm getNet]
}

set clocks [dict create]
dict for {name entry} $groups {
  dict set clocks $name clk
}
if {$spare_apb_groups > 0} {
  set centres [spare_centres $spare_apb_logic]
  if {![llength $centres]} {
    error "no cell matches the APB logic $spare_apb_logic"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0}]] / double([llength $centres])}]
  set y [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 1}]] / double([llength $centres])}]
  set nearest [lsort -real -index 1 [lmap {name entry} $groups {list $name [expr {hypot([lindex $entry 0] - $x, [lindex $entry 1] - $y)}]}]]
  foreach pair [lrange $nearest 0 [expr {$spare_apb_groups - 1}]] {
    dict set clocks [lindex $pair 0] apb_clk
  }
}

# CREATE
# A group stands on three rows about its point: the flop and the ties in the
# middle one, the gates above and below. The legalizer settles them.
set scan_en [spare_port_net scan_en]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set layout_rows {
  0  {flop tielo tiehi}
  1  {nand2_0 nand2_1 nor2_0 nor2_1 inv_0}
  -1 {inv_1 buf aoi22 oai22 xor2}
}

proc spare_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

set record [open [spare_record_file $build_dir] w]
puts $record "# name\tmaster\tgroup\tkind\tclock"
set area 0
foreach name [lsort -dictionary [dict keys $groups]] {
  lassign [dict get $groups $name] x y source
  set clock [dict get $clocks $name]
  set cells [dict create]
  foreach {kind key function tie} $spare_kinds {
    set master [$db findMaster [dict get $spare_masters $kind]]
    set inst [odb::dbInst_create $block $master ${name}_$kind]
    dict set cells $kind $inst
    incr area [expr {[$master getWidth] * [$master getHeight]}]
    puts $record [join [list [$inst getName] [$master getName] $name $kind $clock] \t]
  }

  set low [odb::dbNet_create $block ${name}_low]
  set high [odb::dbNet_create $block ${name}_high]
  [spare_output [dict get $cells tielo]] connect $low
  [spare_output [dict get $cells tiehi]] connect $high
  foreach {kind key function tie} $spare_kinds {
    set inst [dict get $cells $kind]
    if {$tie eq "-"} {
      continue
    }
    set net [expr {$tie eq "high" ? $high : $low}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
  }
  set flop [dict get $cells flop]
  [$flop findITerm D] connect $low
  [$flop findITerm SE] connect $scan_en
  [$flop findITerm CLK] connect [spare_port_net $clock]
  [$flop findITerm QN] connect [odb::dbNet_create $block ${name}_q]

  foreach {kind inst} $cells {
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1

  foreach {offset kinds} $layout_rows {
    set width 0
    foreach kind $kinds {
      incr width [[[dict get $cells $kind] getMaster] getWidth]
    }
    set row_y [expr {$y - $row_height / 2 + $offset * $row_height}]
    set row_y [expr {max([$core yMin], min([$core yMax] - $row_height, $row_y))}]
    set cell_x [expr {$x - $width / 2}]
    foreach kind $kinds {
      set inst [dict get $cells $kind]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus PLACED
      incr cell_x [[$inst getMaster] getWidth]
    }
  }

  # A group inside a region, such as the partition's strip of port
  # registers, joins it, since the legalizer keeps other cells out.
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        foreach inst [dict values $cells] {
          $region addInst $inst
        }
      }
    }
  }
}
close $record
global_connect

# LEGALIZATION
# The groups are then held where they stand. Left free, the placement
# improvement of the next stage pulled a group's flop toward its chain
# neighbours and widened the reach by a micron.
detailed_placement
foreach inst [$block getInsts] {
  if {[spare_name_parts [$inst getName]] ne {}} {
    $inst setPlacementStatus FIRM
  }
}

# FIGURES
# Each group is judged at the middle of its legalized cells.
proc spare_group_centres {} {
  set sums [dict create]
  foreach inst [$::block getInsts] {
    set parts [spare_name_parts [$inst getName]]
    if {$parts eq {}} {
      continue
    }
    set box [$inst getBBox]
    set group [lindex $parts 0]
    if {![dict exists $sums $group]} {
      dict set sums $group {0 0 0}
    }
    lassign [dict get $sums $group] sx sy count
    dict set sums $group [list [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}] \
      [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}] [expr {$count + 1}]]
  }
  set centres [dict create]
  dict for {group sum} $sums {
    lassign $sum sx sy count
    dict set centres $group [list [expr {$sx / $count}] [expr {$sy / $count}]]
  }
  return $centres
}

set centres [spare_group_centres]
set moved 0.0
dict for {name entry} $groups {
  lassign $entry x y
  lassign [dict get $centres $name] cx cy
  set moved [expr {max($moved, hypot($cx - $x, $cy - $y))}]
}
set farthest 0.0
set points [dict values $centres]
foreach sample $samples {
  lassign $sample x y
  set farthest [expr {max($farthest, [spare_nearest $x $y $points])}]
}

set std_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr std_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}

set sources [dict create]
dict for {name entry} $groups {
  dict incr sources [lindex [lindex $entry 2] 0]
}
spare_report [format "groups %d (%s), %d on apb_clk, %d cells" [dict size $groups] \
  [join [lmap {source count} $sources {format "%d %s" $count $source}] {, }] \
  [llength [lsearch -all [dict values $clocks] apb_clk]] [expr {[dict size $groups] * [llength $spare_kinds] / 4}]]
spare_report [format "grid steps up to %.2f um, fine steps down to %.2f um, the fine grid within %.1f um of %d changed cells" \
  $spare_pitch [expr {$fine_step / $dbu}] $spare_dense_reach [llength $eco_centres]]
spare_report [format "spare area %.2f um2, %.2f %% of %.1f um2 of standard cells" [expr {double($area) / $dbu / $dbu}] \
  [expr {100.0 * $area / $std_area}] [expr {double($std_area) / $dbu / $dbu}]]
spare_report [format "legalization moved a group's middle by up to %.2f um; farthest site %.2f um from a group" \
  [expr {$moved / $dbu}] [expr {$farthest / $dbu}]]
if {[llength $eco_centres]} {
  set near 0
  foreach point $points {
    lassign $point x y
    if {[spare_nearest $x $y $eco_centres] <= $spare_eco_reach * $dbu} {
      incr near
    }
  }
  spare_report [format "%d groups within %.0f um of the changed logic" $near $spare_eco_reach]
}
close $spare_report_channel
