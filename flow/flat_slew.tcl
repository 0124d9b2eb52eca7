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
#
# The SRAMs' libraries give default_max_transition (227 ps, the end of their
# tables), which the timer holds on the SRAMs' outputs only, so no limit of
# the timer judges an SRAM input (design review K13). A third part, sram,
# judges every input pin of every SRAM, the clock pins included, against the
# default_max_transition of its own library, read from the Liberty file.
# FLAT_SRAM_SLEW_LIMIT, if set, lowers that limit (the self-test).

foreach name {FLAT_LIBS TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF FLAT_SDC FLAT_OUT} {
  if {![info exists ::env($name)]} { error "flat_slew: $name is not set" }
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# default_max_transition of each SRAM library, in ps, by cell name
proc sram_lib_limits {libs} {
  set limits [dict create]
  foreach lib $libs {
    if {![string match *fakeram* [file tail $lib]]} { continue }
    set handle [open $lib r]
    set text [read $handle]
    close $handle
    if {![regexp {time_unit\s*:\s*"1ns"} $text]} {
      error "flat_slew: $lib does not state time_unit 1ns"
    }
    if {![regexp {default_max_transition\s*:\s*([0-9.]+)\s*;} $text -> limit]} {
      error "flat_slew: no default_max_transition in $lib"
    }
    set cells [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
    if {[llength $cells] == 0} { error "flat_slew: no cell in $lib" }
    foreach {-> cell} $cells {
      dict set limits $cell [expr {$limit * 1000.0}]
    }
  }
  return $limits
}
set sram_limits [sram_lib_limits $::env(FLAT_LIBS)]
if {[dict size $sram_limits] == 0} { error "flat_slew: no SRAM library among FLAT_LIBS" }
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

# SRAM inputs against their libraries' limit (K13)
set sram_override ""
if {[info exists ::env(FLAT_SRAM_SLEW_LIMIT)] && $::env(FLAT_SRAM_SLEW_LIMIT) ne ""} {
  set sram_override $::env(FLAT_SRAM_SLEW_LIMIT)
}
set srams [list]
foreach cell [dict keys $sram_limits] {
  foreach inst [get_cells -quiet -filter "ref_name == $cell" *] { lappend srams $inst }
}
if {[llength $srams] == 0} { error "flat_slew: no SRAM instance in the top netlist" }
dict set counts sram 0
set sram_pins 0
set sram_worst_slack ""
foreach inst $srams {
  set cell [get_property $inst ref_name]
  set limit [expr {$sram_override ne "" ? double($sram_override) : [dict get $sram_limits $cell]}]
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set slew ""
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {![string is double -strict $value]} {
        error "flat_slew: no $property at [get_full_name $pin] ($value)"
      }
      if {$slew eq "" || $value > $slew} { set slew $value }
    }
    incr sram_pins
    set slack [expr {$limit - $slew}]
    if {$slack < 0} { dict incr counts sram }
    if {$sram_worst_slack eq "" || $slack < $sram_worst_slack} {
      set sram_worst_slack $slack
      dict set worst sram [format "%s %.1f ps of %.1f ps, margin %.1f ps" \
        [get_full_name $pin] $slew $limit $slack]
    }
  }
}
if {$sram_pins == 0} { error "flat_slew: no input pin on the SRAMs" }
set handle [open $out w]
set status PASS
foreach part {top tile sram} {
  if {![dict exists $worst $part]} {
    set line "$part: no pin among the 2000 worst"
  } elseif {$part eq "sram"} {
    set line "sram: [dict get $counts sram] of $sram_pins input pins over their library's default_max_transition; worst [dict get $worst sram]"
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
