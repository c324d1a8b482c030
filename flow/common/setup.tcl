set design    $::env(FLOW_DESIGN)
set build_dir $::env(FLOW_BUILD)
set sdc_file  $::env(FLOW_SDC)
set platform  $::env(FLOW_HOME)/platforms/asap7

set_thread_count $::env(FLOW_THREADS)
set stage_start [clock milliseconds]

# The layout tool's own commands stand behind procedures in the tool folder.
source [file join [file dirname [info script]] .. .. tools layout_hooks.tcl]
source [file join [file dirname [info script]] spares.tcl]

# KIT VIEWS
# Slow corner only. LVT is read first as the main threshold.
set vt_names {LVT RVT SLVT}
set vt_tags  {L R SL}

proc read_libraries {} {
  foreach vt $::vt_names {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty [lindex [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
  }
  read_liberty $::platform/lib/NLDM/fakeram7_128x64.lib
  read_liberty $::platform/lib/NLDM/fakeregfile_128x64.lib
}

# Timing corners for repair and views, by the kit's names (ss, tt, ff). The
# SRAMs have only their typical view, which is read at every corner. Where the
# kit holds two dates of one library, the older one is read, as at SS.
proc read_corner_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt $::vt_names {
      foreach group {SEQ INVBUF SIMPLE AO OA} {
        set files [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]]
        read_liberty -corner $corner [lindex $files 0]
      }
    }
    read_liberty -corner $corner $::platform/lib/NLDM/fakeram7_128x64.lib
    read_liberty -corner $corner $::platform/lib/NLDM/fakeregfile_128x64.lib
  }
}

proc read_physical {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach tag $::vt_tags {
    read_lef $::platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $::platform/lef/fakeram7_128x64.lef
  read_lef $::platform/lef/fakeregfile_128x64.lef
}

# Layout adds none of the platform's weakest sizes, no flop without a scan
# twin, and no scan flop or clock gate of its own.
proc set_layout_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL* *DFFASRHQN*}
}

proc set_layout_parasitics {} {
  source $::platform/setRC.tcl
}

# STAGE CHECKPOINTS
proc load_stage {stage {corners {}}} {
  if {$corners eq {}} {
    read_libraries
  } else {
    read_corner_libraries $corners
  }
  read_db $::build_dir/$stage.odb
  read_sdc $::sdc_file
  set_layout_dont_use
  set_layout_parasitics
}

proc save_stage {stage} {
  if {[spares_enabled] && [scan $stage %d] >= $::spare_first_stage} {
    check_spares
  }
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
  record_runtime $stage
}

# One line a stage, replaced when the stage runs again.
proc record_runtime {stage} {
  set file [report_file runtime.rpt]
  set lines {}
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [split [string trim [read $channel]] \n] {
      if {[lindex $line 0] ne $stage} {
        lappend lines $line
      }
    }
    close $channel
  }
  lappend lines [format "%-18s %8.1f s" $stage [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
  set channel [open $file w]
  puts $channel [join [lsort -dictionary $lines] \n]
  close $channel
}

proc report_file {name} {
  file mkdir $::build_dir/reports
  return $::build_dir/reports/$name
}
