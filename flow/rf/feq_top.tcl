# REGISTER-FILE TOP (RELEASE 1.7)
# Settings of feq_top_rf, read by flow/feq_top/config.tcl after the release's
# defaults (make variable TOP_SETTINGS). The macro placement, grid and scan
# stitching are the stage scripts of flow/rf/.

# PARTITION TARGET
set part_target_utilization 0.59

# OUTLINE
# Release 1.5's arrangement, channels and margins on the register-file
# partition (144.342 x 82.08 um). The reorder stacks are half as wide as
# release 1.5's SRAM pairs, and its rows beside them held the column's other
# cells at about 31%, so the column gives up 3.78 um: 55.674 um between the
# partitions on the 0.432 um grid, a die of 344.358 x 183.6 um, 63,224 um2.
set column_width 55.6

# REORDER REGISTER FILES
# Each bank is a 2 x 2 block of register files, its west stack at MY and its
# east stack at R0, so that every pin faces the channel in the block's middle,
# where the reorder's registers sit; the block stands on the column's middle
# line, with about 15 um of rows on either side. A stack counts each register
# file as 125 rows, which on the 2.16 um grid puts the upper one 34.56 um
# above the lower.
set sram_channel 8.64
set bank_gap     2.16
set mask_ties    2

# GRID
# The die's east edge falls where release 1.5's does in each 2.7 um pattern
# (344.358 um is 13.5 um, five patterns, narrower), so its offsets stay.
set m7_offset 1.958
set m5_offset 1.572

# SCAN
# The column's chains group their flops by clock gate within each band, as
# the partition's have since release 1.5, so that a shift path crosses from
# one gated subtree into another only at a group's end.
set scan_order gate

# MARGIN
# As in release 1.5: no recovery, and the repair target at global route
# stands at the 30 ps floor plus the 10 ps that extraction and the flat check
# took.
set cts_setup_margin   20
set route_setup_margin 40

# MACRO CLOCK PINS
# The release's flow/feq_top/levels.tcl finds a macro's clock pin by the
# SRAM's name, clk, where a register file has wclk and rclk, so the tree's
# sink groups would miss the reorder macros. The release's stage scripts stay
# as they are; once levels.tcl is read, its clock_groups is replaced by one
# that takes every clock pin of a macro.
proc rf_macro_clock_groups {command code result op} {
  if {![string match */feq_top/levels.tcl [lindex $command end]]} {
    return
  }
  proc ::clock_groups {} {
    set block [ord::get_db_block]
    set groups [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set name [$master getName]
      if {$name eq "feq_part"} {
        dict lappend groups [partition_group $inst] "[$inst getName]/clk"
        continue
      }
      if {[string match ICG* $name] || !([$master isSequential] || [$master isBlock])} {
        continue
      }
      set clock_pins {}
      foreach pin [expr {[$master isBlock] ? {clk wclk rclk} : {CLK}}] {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend clock_pins $iterm
        }
      }
      foreach clock_pin $clock_pins {
        lassign [clock_source $clock_pin] kind source
        if {$kind eq "gate"} {
          lassign [clock_source [$source findITerm CLK]] kind port
          if {$kind ne "port" || $port ne "clk"} {
            continue
          }
          dict lappend groups [gate_group $source] "[$inst getName]/[[$clock_pin getMTerm] getName]"
        } elseif {$kind eq "port" && $source eq "clk"} {
          dict lappend groups [register_group $inst] "[$inst getName]/[[$clock_pin getMTerm] getName]"
        }
      }
    }
    return $groups
  }
}
trace add execution source leave rf_macro_clock_groups
