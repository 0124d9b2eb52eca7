# ============================================================================
# flat_slew.tcl : slew limits across the tile boundary, flat
# ============================================================================

# Reads the top and tile netlists with their extractions flat, as the flat
# timing check does, and judges every pin, the tiles' cells included, against
# its own slew limit at one corner. The top's sign-off sees a tile through its
# view only, whose inputs carry the limit that the view's writer derived
# (flow/views.tcl); this session shows what that limit leaves at the tiles'
# first loads. FLAT_SLEW_DESIGN_LIMIT, if set, lowers every limit to that
# figure (the self-test). Writes the worst pin of each part with its margin
# and one line FLAT_SLEW PASS or FLAT_SLEW FAIL.

foreach name {FLAT_LIBS TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF FLAT_SDC FLAT_OUT} {
  if {![info exists ::env($name)]} { error "flat_slew: $name is not set" }
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design match_engine

read_spef $::env(TOP_SPEF)
set tiles [lsort -dictionary [lmap tile [get_cells -filter "ref_name == match_tile" *] {
  get_full_name $tile
}]]
if {[llength $tiles] == 0} { error "flat_slew: no match_tile instance in the top netlist" }
foreach tile $tiles {
  read_spef -path [string map {[ \\[ ] \\]} $tile] $::env(TILE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
if {[info exists ::env(FLAT_SLEW_DESIGN_LIMIT)] && $::env(FLAT_SLEW_DESIGN_LIMIT) ne ""} {
  set_max_transition $::env(FLAT_SLEW_DESIGN_LIMIT) [current_design]
}

# The pins by slack, the worst first; the report is read through a file
set out $::env(FLAT_OUT)
set list [file rootname $out].list.rpt
report_check_types -max_slew -max_count 2000 > $list
set handle [open $list r]
set counts [dict create top 0 tile 0]
set listed [dict create top 0 tile 0]
set worst [dict create]
while {[gets $handle line] >= 0} {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> pin limit slew slack verdict]} {
    set part [expr {[string match g_tile* $pin] ? "tile" : "top"}]
    dict incr listed $part
    if {$verdict eq "VIOLATED"} { dict incr counts $part }
    if {![dict exists $worst $part]} {
      dict set worst $part [format "%s %.1f ps of %.1f ps, margin %.1f ps" $pin $slew $limit $slack]
    }
  }
}
close $handle
if {[dict get $listed top] + [dict get $listed tile] == 0} {
  error "flat_slew: no slew check read from $list"
}
set handle [open $out w]
set status PASS
foreach part {top tile} {
  if {![dict exists $worst $part]} {
    set line "$part: no pin among the 2000 worst"
  } else {
    set line "$part: [dict get $counts $part] pins over their limit; worst [dict get $worst $part]"
  }
  puts $handle $line
  puts "flat_slew: $line"
  if {[dict get $counts $part] > 0} { set status FAIL }
}
puts $handle "FLAT_SLEW $status"
puts "FLAT_SLEW $status"
close $handle
