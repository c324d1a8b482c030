lassign $argv name report
set files [lrange $argv 2 end]

set lines {}
set problems {}
if {![llength $files]} {
  lappend problems "no item files given"
}
foreach file $files {
  if {![file exists $file]} {
    lappend problems "missing $file"
    continue
  }
  set channel [open $file]
  set found [split [string trim [read $channel]] \n]
  close $channel
  if {$found eq {}} {
    lappend problems "no items in $file"
  }
  foreach line $found {
    if {![regexp {^(PASS|FAIL|NOTE) \S} $line]} {
      lappend problems "unreadable line in $file: $line"
    }
    lappend lines $line
  }
}
foreach problem $problems {
  lappend lines "FAIL $problem"
}

set passed [llength [lsearch -all $lines {PASS *}]]
set failed [llength [lsearch -all $lines {FAIL *}]]
lappend lines "$name: $passed passed, $failed failed"
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {$failed > 0}]
