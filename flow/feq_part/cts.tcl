source [file dirname [info script]]/../common/setup.tcl
source [file dirname [info script]]/config.tcl
source [file dirname [info script]]/../common/reports.tcl
source [file dirname [info script]]/../common/shift_hold.tcl

load_stage 9_detail_place {ss ff}
set block [ord::get_db_block]

# CHANNELS BETWEEN SRAMS
# Where one SRAM stands a few um above another, the rows between them are the
# only way for M2 and M4 across that SRAM column, and the cells placed there
# crowd it past what the global router allows. Those rows are blocked, and the
# cells in them are legalized out before the tree is built. The blockage
# leaves out the columns of the fixed taps, which the filler cells need.
set dbu [$block getDbUnitsPerMicron]
set channel_limit [expr {round(6.0 * $dbu)}]
set macros {}
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED}} {
    lappend taps [$inst getBBox]
  }
}
foreach lower $macros {
  foreach upper $macros {
    set low [$lower getBBox]
    set high [$upper getBBox]
    set y0 [$low yMax]
    set y1 [$high yMin]
    set x0 [expr {max([$low xMin], [$high xMin])}]
    set x1 [expr {min([$low xMax], [$high xMax])}]
    if {$y1 <= $y0 || $y1 - $y0 >= $channel_limit || $x1 <= $x0} {
      continue
    }
    set cuts {}
    foreach tap $taps {
      if {[$tap yMin] >= $y0 && [$tap yMax] <= $y1 && [$tap xMax] > $x0 && [$tap xMin] < $x1} {
        lappend cuts [list [$tap xMin] [$tap xMax]]
      }
    }
    set from $x0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cut_start cut_end
      if {$cut_start > $from} {
        odb::dbBlockage_create $block $from $y0 $cut_start $y1
      }
      set from [expr {max($from, $cut_end)}]
    }
    if {$from < $x1} {
      odb::dbBlockage_create $block $from $y0 $x1 $y1
    }
    puts [format "channel %.2f um high blocked between %s and %s" [expr {double($y1 - $y0) / $dbu}] \
      [$lower getName] [$upper getName]]
  }
}

detailed_placement

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um; the tree is routed on M4 to
# M6, and M5 with 19 ohm/um is the layer it is planned on.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# TREE
# The clock pin is at the middle of the east edge, so the farthest register
# lies about 200 um of wire away. SLVT buffers keep the insertion delay and
# its spread between corners low; they are under 1% of the cells. Every SRAM
# clock pin sits behind its wrapper's clock gate, which the tree balances as
# a gated sink against the registers.
set tree_buffers {}
foreach size {4 6f 8 12f} {
  lappend tree_buffers BUFx${size}_ASAP7_75t_SL
}
set tree_skew 40
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list $tree_buffers \
  -max_skew $tree_skew -apply_ndr none

# TRUNK RULE
# Nets of the tree that drive only tree buffers get double spacing on M4 to
# M6, which cuts their coupling. The kit's width tables allow no wire
# between the least width and five times it on these layers, so the width
# stays. Leaf nets keep the default rule, since they reach the crowded pins
# of the registers.
create_ndr -name clock_trunk -spacing {M4:M6 *2}
set trunk_nets [clock_trunk_nets $block clk]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "[llength $trunk_nets] trunk nets on the rule clock_trunk"

# EARLIER SRAM CLOCKS
# An SRAM asks 50 ps of hold at its inputs in every corner, which the
# registers that feed it meet only with padding at FF. Where sram_clock_lift
# is above 0, the clock gate in front of each SRAM takes its clock that many
# stages higher in the tree, so that the SRAM's edge comes earlier; the paths
# into an SRAM start at a register and have setup to spare, and the SRAM's
# read paths gain the same time.
proc drives_macro {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      return 1
    }
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL" && [drives_macro [$output getNet]]} {
        return 1
      }
    }
  }
  return 0
}

proc lift_sram_gates {block stages} {
  set lifted 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {![drives_macro [[$inst findITerm GCLK] getNet]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set driver ""
      foreach iterm [[$clock getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set upper [[$driver findITerm A] getNet]
      $clock disconnect
      $clock connect $upper
    }
    incr lifted
  }
  puts "$lifted SRAM clock gates lifted by up to $stages stage(s) of the tree"
}
if {$sram_clock_lift > 0} {
  lift_sram_gates $block $sram_clock_lift
}

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which
# exists only now.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree [report_file cts_tree_built.rpt]

# REPAIR
# Setup at SS and hold at FF, with the SRAMs' typical view in both. The hold
# margin covers the step from estimated to extracted wires and the few ps
# that flat timing across the hierarchy loses.
set setup_margin $cts_setup_margin
set hold_margin 15
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_remap
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold cts $hold_margin
detailed_placement
check_placement -verbose -report_file_name [report_file cts_placement_faults.rpt]

estimate_parasitics -placement
report_cts -out_file [report_file cts_cells.rpt]
report_clock_tree [report_file cts_tree.rpt]
report_stage_timing cts

save_stage 10_cts
