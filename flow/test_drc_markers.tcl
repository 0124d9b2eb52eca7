# test_drc_markers.tcl : self-test of drc_markers.tcl on tests/cases/drc_markers
# (tclsh flow/test_drc_markers.tcl); exits 1 on any case that goes wrong.
source [file join [file dirname [info script]] drc_markers.tcl]
set cases [file join [file dirname [info script]] .. tests cases drc_markers]
set failed 0
proc expect {cond what} {
  global failed
  if {[uplevel 1 [list expr $cond]]} { puts "ok   $what" } else { puts "FAIL $what"; incr failed }
}
# Readable reports
set m [drc_markers::read $cases/r06_eco2.rpt]
expect {[llength $m] == 1} "r06_eco2: one marker"
set one [lindex $m 0]
expect {[dict get $one nets] eq {net12560}} "r06_eco2: net12560"
expect {[lindex [dict get $one insts] 0] eq {g_tile\[3\].u_tile}} "r06_eco2: g_tile\\\[3\\\].u_tile as the database names it"
expect {[dict get $one layer] eq {M2}} "r06_eco2: layer M2"
expect {[dict get $one box] eq {121.6620 72.0810 121.6750 72.0990}} "r06_eco2: box"
expect {[llength [drc_markers::read $cases/empty.rpt]] == 0} "empty: no marker"
set m [drc_markers::read $cases/two_markers.rpt]
expect {[llength $m] == 2 && [dict get [lindex $m 1] nets] eq {a b}} "two_markers: two, the second names a and b"
# Reports that must be refused
foreach bad {no_bbox stray_line unknown_source missing} {
  set refused [catch {drc_markers::read $cases/$bad.rpt} message]
  expect {$refused} "$bad: refused ($message)"
}
if {$failed} { puts "drc_markers self-test: $failed cases failed"; exit 1 }
puts "drc_markers self-test: every case passed"
