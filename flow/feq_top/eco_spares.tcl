source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/levels.tcl

# BASE
# Read as it stands and never written back, so the stage can run again from
# the same start. ECO_NAME names the change's files (eco3 gives
# 12_eco3_patch.odb, reports/eco3_spares.rpt and nets named eco3_*).
read_libraries
read_liberty $::env(FLOW_PART_LIB)
set eco $::env(ECO_NAME)
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_pattern $::env(ECO_SPARES)

# PATCH
set patch_nets {}
set patch_flops {}
set patch_gates {}
set patch_cuts {}
set gate_pins {
  INV {A} BUF {A} NAND2 {A B} NOR2 {A B} AOI22 {A1 A2 B1 B2} OAI22 {A1 A2 B1 B2} XOR2 {A B}
}
set channel [open $::env(ECO_PATCH)]
set number 0
foreach line [split [read $channel] \n] {
  incr number
  set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {$words eq {}} {
    continue
  }
  set kind [lindex $words 0]
  set pins [dict create]
  if {$kind ni {net cut}} {
    foreach word [lrange $words 2 end] {
      if {![regexp {^(\w+)=(\S+)$} $word -> pin net] || [dict exists $pins $pin]} {
        error "$::env(ECO_PATCH):$number: not a pin and its net: $word"
      }
      dict set pins $pin $net
    }
  }
  if {$kind eq "net" && [llength $words] == 4} {
    lappend patch_nets [lrange $words 1 3]
  } elseif {$kind eq "flop" && [lsort [dict keys $pins]] in {{D QN} {CLOCK D QN}}} {
    if {![dict exists $pins CLOCK]} {
      dict set pins CLOCK clk
    }
    lappend patch_flops [list [lindex $words 1] $pins]
  } elseif {[dict exists $gate_pins $kind]
      && [lsort [dict keys $pins]] eq [lsort [concat [dict get $gate_pins $kind] Y]]} {
    lappend patch_gates [list $kind [lindex $words 1] $pins]
  } elseif {$kind eq "cut" && [llength $words] == 4} {
    lappend patch_cuts [lrange $words 1 3]
  } else {
    error "$::env(ECO_PATCH):$number: not a patch line: $line"
  }
}
close $channel

# EXISTING CELLS
# A register goes by its own name, without the suffix of its kind and the
# escapes that the database keeps; any other cell by its instance name.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} [$inst getName]] "" register
    dict set registers $register $inst
  }
}

proc existing_cell {name} {
  if {[dict exists $::registers $name]} {
    return [dict get $::registers $name]
  }
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no register or cell $name in the spares base"
  }
  return $inst
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FREE SPARES
# A spare is free while every input that the patch would use hangs on its
# group's tie cells and its output drives nothing; a flop is free while its D
# is tied. A flop serves a register of the clock port that its tree comes
# from (clk, or apb_clk in the groups near the APB logic).
proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set free [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  if {![string match $spare_pattern [$inst getName]]} {
    continue
  }
  incr spare_count
  if {![regexp {^([A-Z]+[0-9]*)x} [[$inst getMaster] getName] -> function]} {
    continue
  }
  if {$function eq "SDFH"} {
    lassign [clock_source [pin_of $inst CLK]] kind source
    if {$kind ne "port" || ![tie_net [[pin_of $inst D] getNet]]} {
      continue
    }
    dict lappend free flop:$source $inst
    continue
  }
  if {![dict exists $gate_pins $function]} {
    continue
  }
  set output [[pin_of $inst Y] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
    continue
  }
  set tied 1
  foreach pin [dict get $gate_pins $function] {
    if {![tie_net [[pin_of $inst $pin] getNet]]} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free $function $inst
  }
}
if {$spare_count == 0} {
  error "no instance matches the spare pattern $spare_pattern"
}

# PATCH CELLS
# Each cell of the patch, flops included, by its label, with its function and
# its pins.
set cells [dict create]
foreach flop $patch_flops {
  lassign $flop register pins
  dict set cells $register [dict create function flop:[dict get $pins CLOCK] pins [dict remove $pins CLOCK]]
}
foreach gate $patch_gates {
  lassign $gate function label pins
  if {[dict exists $cells $label]} {
    error "patch label $label is used twice"
  }
  dict set cells $label [dict create function $function pins $pins]
}

# Fixed points of each patch net: the driver of an existing net and the cells
# whose pins the cuts move onto it.
set fixed [dict create]
foreach entry $patch_nets {
  lassign $entry name driver pin
  dict lappend fixed $name [centre [existing_cell $driver]]
}
foreach entry $patch_cuts {
  lassign $entry cell pin name
  if {$name ne "-"} {
    dict lappend fixed $name [centre [existing_cell $cell]]
  }
}
set members [dict create]
dict for {label cell} $cells {
  dict for {pin name} [dict get $cell pins] {
    dict lappend members $name $label
  }
}

# The mean of what a patch cell connects to: fixed points and the places of
# the other patch cells on its nets, where known.
proc target_of {label places} {
  set xs {}
  set ys {}
  dict for {pin name} [dict get $::cells $label pins] {
    if {[dict exists $::fixed $name]} {
      foreach point [dict get $::fixed $name] {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
    }
    foreach other [dict get $::members $name] {
      if {$other ne $label && [dict exists $places $other]} {
        lappend xs [lindex [dict get $places $other] 0]
        lappend ys [lindex [dict get $places $other] 1]
      }
    }
  }
  if {$xs eq {}} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# MAPPING
# Scarce types are matched first, each patch cell to the free spare of its
# type nearest its target, with the targets estimated from each other first.
# Moves to other free spares and swaps between patch cells of one type then
# shorten the patch nets (half-perimeter) while any move gains, since the
# groups stand about 10 um apart and every such wire costs a level of the
# x1 gates much of its delay at SS.
set order {}
foreach function [lsort -unique [lmap {label cell} $cells {dict get $cell function}]] {
  set available [expr {[dict exists $free $function] ? [llength [dict get $free $function]] : 0}]
  lappend order [list $function $available]
}
set order [lsort -integer -index 1 $order]

set places [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  dict for {label cell} $cells {
    set target [target_of $label $places]
    if {$target ne {}} {
      dict set places $label $target
    }
  }
}
dict for {label cell} $cells {
  if {![dict exists $places $label]} {
    error "patch cell $label connects to nothing placed"
  }
}

set taken [dict create]
set mapping [dict create]
foreach entry $order {
  set function [lindex $entry 0]
  foreach label [dict keys $cells] {
    if {[dict get $cells $label function] ne $function} {
      continue
    }
    lassign [dict get $places $label] x y
    set best ""
    set best_distance 0
    if {[dict exists $free $function]} {
      foreach inst [dict get $free $function] {
        if {[dict exists $taken [$inst getName]]} {
          continue
        }
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $inst
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "no free spare $function is left for $label"
    }
    dict set taken [$best getName] $label
    dict set mapping $label $best
    dict set places $label [centre $best]
  }
}

proc net_length {name places} {
  set xs {}
  set ys {}
  if {[dict exists $::fixed $name]} {
    foreach point [dict get $::fixed $name] {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
  }
  foreach label [dict get $::members $name] {
    lappend xs [lindex [dict get $places $label] 0]
    lappend ys [lindex [dict get $places $label] 1]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc cell_nets {labels} {
  set names {}
  foreach label $labels {
    lappend names {*}[dict values [dict get $::cells $label pins]]
  }
  return [lsort -unique $names]
}

proc length_of {names places} {
  set total 0
  foreach name $names {
    incr total [net_length $name $places]
  }
  return $total
}

set before [length_of [dict keys $members] $places]
for {set sweep 0} {$sweep < 30} {incr sweep} {
  set gained 0
  foreach label [dict keys $cells] {
    set function [dict get $cells $label function]
    set inst [dict get $mapping $label]
    set best {}
    set best_gain 0
    foreach candidate [dict get $free $function] {
      if {$candidate eq $inst} {
        continue
      }
      set other [expr {[dict exists $taken [$candidate getName]] ? [dict get $taken [$candidate getName]] : ""}]
      set labels [expr {$other eq "" ? [list $label] : [list $label $other]}]
      set names [cell_nets $labels]
      set trial $places
      dict set trial $label [centre $candidate]
      if {$other ne ""} {
        dict set trial $other [centre $inst]
      }
      set gain [expr {[length_of $names $places] - [length_of $names $trial]}]
      if {$gain > $best_gain} {
        set best [list $candidate $other]
        set best_gain $gain
      }
    }
    if {$best ne {}} {
      lassign $best candidate other
      dict unset taken [$inst getName]
      if {$other ne ""} {
        dict set mapping $other $inst
        dict set places $other [centre $inst]
        dict set taken [$inst getName] $other
      }
      dict set mapping $label $candidate
      dict set places $label [centre $candidate]
      dict set taken [$candidate getName] $label
      incr gained
    }
  }
  if {$gained == 0} {
    break
  }
}
set after [length_of [dict keys $members] $places]
puts [format "patch wire estimate %.1f um after greedy mapping, %.1f um after %d sweeps of moves" \
  [expr {double($before) / $dbu}] [expr {double($after) / $dbu}] $sweep]

# NETS OF THE PATCH
# Existing nets are found before any pin moves. A flop's QN net is the spare
# flop's own, which stays in its scan chain. Every other patch net is new.
set touched [dict create]
set nets [dict create]
foreach entry $patch_nets {
  lassign $entry name driver pin
  set net [[pin_of [existing_cell $driver] $pin] getNet]
  if {$net eq "NULL"} {
    error "$driver/$pin drives no net"
  }
  dict set nets $name $net
}
foreach flop $patch_flops {
  lassign $flop register pins
  set inst [dict get $mapping $register]
  dict set nets [dict get $pins QN] [[pin_of $inst QN] getNet]
}

proc patch_net {name} {
  if {![dict exists $::nets $name]} {
    set net [odb::dbNet_create $::block ${::eco}_$name]
    if {$net eq "NULL"} {
      error "net ${::eco}_$name exists already"
    }
    dict set ::nets $name $net
  }
  return [dict get $::nets $name]
}

# Spare cells and their tie nets are dont_touch, which the database enforces
# on every edit. The mark is lifted for the edit and put back after it.
set held_marks {}
proc lift_mark {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::held_marks $object
  }
}

proc move_pin {iterm net} {
  lift_mark [$iterm getInst]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lift_mark $old
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  if {$net ne ""} {
    lift_mark $net
    $iterm connect $net
    dict set ::touched [$net getName] $net
  }
}

# CUTS
set cut_lines {}
foreach entry $patch_cuts {
  lassign $entry cell pin name
  set iterm [pin_of [existing_cell $cell] $pin]
  set old [$iterm getNet]
  set target [expr {$name eq "-" ? "" : [patch_net $name]}]
  move_pin $iterm $target
  lappend cut_lines [format "%s/%s from %s to %s" [[$iterm getInst] getName] $pin \
    [expr {$old eq "NULL" ? "nothing" : [$old getName]}] [expr {$target eq "" ? "nothing" : [$target getName]}]]
}

# SPARES
# Inputs leave their tie nets for the patch's, outputs join theirs. A flop
# keeps its clock, scan enable and chain.
dict for {label cell} $cells {
  set inst [dict get $mapping $label]
  dict for {pin name} [dict get $cell pins] {
    if {$pin eq "QN"} {
      continue
    }
    move_pin [pin_of $inst $pin] [patch_net $name]
  }
}

foreach object [lsort -unique $held_marks] {
  $object setDoNotTouch 1
}

# Each patch net has exactly one driver.
dict for {name net} $nets {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "patch net $name ([$net getName]) has $drivers drivers"
  }
}

# The touched nets lose their wires and are routed again. A net with wires on
# a held layer (ECO_HELD_LAYERS, the masks that the change must leave) or a via
# up to one could not be routed back the same way, so the patch must not touch
# it.
set held_layers [expr {[info exists ::env(ECO_HELD_LAYERS)] ? $::env(ECO_HELD_LAYERS) : {}}]
set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getTopLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer in $held_layers} {
      error "the patch touches net $name, which has wires on the held layer $layer"
    }
  }
}

foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[$net isSpecial]} {
    error "the patch touches the special net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# REPORTS
set channel [open [report_file ${eco}_spares.rpt] w]
set by_function [dict create]
dict for {label entry} $mapping {
  dict lappend by_function [dict get $cells $label function] $label
}
set counts [lmap function [lsort [dict keys $by_function]] {format "%s %d" $function [llength [dict get $by_function $function]]}]
puts $channel "used spares [dict size $mapping] ([join $counts {, }]) of $spare_count spare cells"
puts $channel [format "patch wire estimate %.1f um (half-perimeter of the patch nets)" [expr {double($after) / $dbu}]]
puts $channel [format "%-22s %-22s %-8s %-24s %9s %9s %8s" instance master function "patch cell" x y target]
foreach label [lsort -dictionary [dict keys $mapping]] {
  set inst [dict get $mapping $label]
  lassign [centre $inst] x y
  lassign [target_of $label $places] tx ty
  puts $channel [format "%-22s %-22s %-8s %-24s %9.2f %9.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
    [dict get $cells $label function] $label [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double(abs($x - $tx) + abs($y - $ty)) / $dbu}]]
}
close $channel

set channel [open [report_file ${eco}_nets.rpt] w]
puts $channel "changed nets [dict size $touched]"
foreach line $cut_lines {
  puts $channel "cut $line"
}
foreach name [lsort -dictionary [dict keys $touched]] {
  puts $channel "net $name"
}
close $channel

# Spare flops for the proof: a used one holds its register, a free one none.
set channel [open $build_dir/12_${eco}_patch.flops w]
foreach inst [$block getInsts] {
  if {![string match $spare_pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set held ""
  dict for {label mapped} $mapping {
    if {$mapped eq $inst} {
      set held $label
    }
  }
  if {$held ne ""} {
    puts $channel "rename [$inst getName] $held"
  } elseif {[tie_net [[pin_of $inst D] getNet]]} {
    puts $channel "free [$inst getName]"
  }
}
close $channel

# CHECKPOINT
# The changed nets are listed for the routing session, which reads the DEF.
set channel [open $build_dir/12_${eco}_patch.nets w]
puts $channel [join [lsort -dictionary [dict keys $touched]] \n]
close $channel
write_db $build_dir/12_${eco}_patch.odb
write_def $build_dir/12_${eco}_patch.def
set no_logic {TAPCELL_ASAP7_75t_L}
foreach tag $vt_tags {
  lappend no_logic FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
write_verilog -remove_cells $no_logic $build_dir/12_${eco}_patch.v
record_runtime 12_${eco}_patch
puts [read [open [report_file ${eco}_spares.rpt]]]
