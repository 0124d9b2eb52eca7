# ============================================================================
# sram_feeds.tcl : SRAM clock feeds and retapped chains on a tree database
# ============================================================================

# The database is read and changed in memory only, never written.

read_db $::env(IN_DB)

# Early arrivals are the slow corner's only in a session with SS alone
set corners $::env(REVIEW_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set upper [string toupper $corner]
  foreach lib [concat $::env(LIBS_$upper) $::env(MACRO_LIBS_$upper)] {
    read_liberty -corner $corner $lib
  }
}
puts "FIGURE corners $corners"
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set fault [expr {[info exists ::env(REVIEW_FAULT)] ? $::env(REVIEW_FAULT) : ""}]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc late {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
  return $value
}

proc early {pin} {
  set value [get_property $pin arrival_min_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
  return $value
}

proc shown {value} {
  expr {[string is double -strict $value] ? [format %.1f $value] : "none"}
}

proc distance {first second} {
  global dbu
  expr {(abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])) / double($dbu)}
}

proc where {iterm} {
  lrange [$iterm getAvgXY] 1 2
}

# Cells from a net up to its port, as name:master, then the port
proc walk_up {net} {
  set path {}
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set ports {}
      foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
      lappend path "port:[join $ports ,]"
      return $path
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend path "[$inst getName]:$master"
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      lappend path "port:none"
      return $path
    }
    set net [$input getNet]
  }
}

proc repeater {inst} {
  regexp {^(wire|max_length)} [$inst getName]
}

# Cells from an SRAM clock pin up through repeaters to its buffer, buffer
# first, or empty if the pin has no net or driver
proc sram_path {clock_pin} {
  set net [$clock_pin getNet]
  set cells {}
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    set cells [linsert $cells 0 $inst]
    if {![repeater $inst] || [llength $cells] > 100} { return $cells }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return {} }
    set net [$input getNet]
  }
  return {}
}

proc sram_buffer {clock_pin} {
  lindex [sram_path $clock_pin] 0
}

# Clock pins below a buffer, through repeaters
proc sinks_below {inst {depth 0}} {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || $depth > 100} { return {} }
  set sinks {}
  foreach iterm [loads_of [$output getNet]] {
    if {[repeater [$iterm getInst]]} {
      lappend sinks {*}[sinks_below [$iterm getInst] [expr {$depth + 1}]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc register_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell_name [get_property [get_cells -of_objects $pin] ref_name]
    if {([string match SDFH* $cell_name] || [string match DFF* $cell_name])
        && [lsearch [get_name [get_property $pin clocks]] clk] >= 0} {
      lappend pins $pin
    }
  }
  return $pins
}

proc arrivals {pins} {
  set values [dict create]
  foreach pin $pins {
    set value [late $pin]
    if {$value ne ""} { dict set values [get_full_name $pin] $value }
  }
  return $values
}

proc spread {values} {
  set sum 0.0
  set low ""
  set high ""
  dict for {name value} $values {
    set sum [expr {$sum + $value}]
    if {$low eq "" || $value < [lindex $low 1]} { set low [list $name $value] }
    if {$high eq "" || $value > [lindex $high 1]} { set high [list $name $value] }
  }
  list [expr {$sum / max(1, [dict size $values])}] $low $high
}

# ----------------------------------------------------------------------------
# SRAM clock pins and their buffers
# ----------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend srams [$inst findITerm clk]
  }
}
set srams [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $srams]

# ----------------------------------------------------------------------------
# Faults for the self-test, made in memory
# ----------------------------------------------------------------------------

set first_buffer [sram_buffer [lindex $srams 0]]
if {$fault ne "" && $first_buffer eq ""} { error "no buffer behind [[[lindex $srams 0] getInst] getName]" }
switch -- $fault {
  "" {}
  gated {
    # Feed the first SRAM buffer from a clock gate's output
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        break
      }
    }
    [$first_buffer findITerm A] disconnect
    [$first_buffer findITerm A] connect $gated
  }
  unloaded {
    # A tree buffer whose output net has no load
    set net [[$first_buffer findITerm A] getNet]
    set spare [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] clkbuf_review_spare]
    $spare setLocation {*}[$first_buffer getLocation]
    $spare setPlacementStatus PLACED
    set empty [odb::dbNet_create $block clknet_review_spare]
    $empty setSigType CLOCK
    [$spare findITerm A] connect $net
    [$spare findITerm Y] connect $empty
  }
  overlap {
    # The first SRAM buffer on top of the nearest register
    set target [where [lindex $srams 0]]
    set nearest ""
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
      set gap [distance [$inst getLocation] $target]
      if {$nearest eq "" || $gap < $best} { set nearest $inst; set best $gap }
    }
    $first_buffer setLocation {*}[$nearest getLocation]
  }
  far {
    # The first SRAM buffer 100 um further from its first load, so the
    # segment to a repeater grows too
    lassign [$first_buffer getLocation] x y
    set next [lindex [loads_of [[$first_buffer findITerm Y] getNet]] 0]
    set away [expr {$next ne "" && [lindex [where $next] 0] > $x ? -1 : 1}]
    set die [$block getDieArea]
    set moved [expr {$x + $away * 100 * $dbu}]
    if {$moved < [$die xMin] || $moved > [$die xMax]} { set moved [expr {$x - $away * 100 * $dbu}] }
    $first_buffer setLocation $moved $y
  }
  shared {
    # The second SRAM's clock pin on the first SRAM's buffer
    set second [lindex $srams 1]
    $second disconnect
    $second connect [[$first_buffer findITerm Y] getNet]
  }
  late {
    # The first SRAM buffer fed from the leaf net of the top's latest register
    estimate_parasitics -placement
    lassign [spread [arrivals [register_pins]]] mean low high
    set pin [get_pins [lindex $high 0]]
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    [$first_buffer findITerm A] disconnect
    [$first_buffer findITerm A] connect $net
  }
  default { error "unknown fault $fault" }
}
if {$fault ne ""} { puts "FIGURE fault $fault" }

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Top registers
# ----------------------------------------------------------------------------

set registers [register_pins]
set before [arrivals $registers]
lassign [spread $before] mean low high
puts [format "FIGURE registers %d mean %.1f low %.1f %s high %.1f %s" \
  [dict size $before] $mean [lindex $low 1] [lindex $low 0] [lindex $high 1] [lindex $high 0]]
set early_values [dict create]
foreach pin $registers {
  set value [early $pin]
  if {$value ne ""} { dict set early_values [get_full_name $pin] $value }
}
lassign [spread $early_values] early_mean early_low early_high
puts [format "FIGURE registers_early low %.1f %s high %.1f %s" \
  [lindex $early_low 1] [lindex $early_low 0] [lindex $early_high 1] [lindex $early_high 0]]

# ----------------------------------------------------------------------------
# Each SRAM clock pin
# ----------------------------------------------------------------------------

# The timer's own slew limit of each SRAM clock pin, if it holds one
set report [file join $::env(REVIEW_OUT) slew_limits.rpt]
report_check_types -max_slew -max_count 100000 > $report
set handle [open $report r]
set limits [dict create]
foreach line [split [read $handle] \n] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+ \(} $line -> name limit]} {
    dict set limits $name $limit
  }
}
close $handle
puts "FIGURE slew_checks [dict size $limits]"

foreach clock_pin $srams {
  set sram [[$clock_pin getInst] getName]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    puts "FIGURE sram $sram unclocked"
    continue
  }
  set cells [sram_path $clock_pin]
  set buffer [lindex $cells 0]
  if {$buffer eq "" || [$buffer findITerm A] eq "NULL" || [[$buffer findITerm A] getNet] eq "NULL"} {
    puts "FIGURE sram $sram undriven"
    continue
  }
  set feed [[$buffer findITerm A] getNet]
  set path [walk_up $feed]

  # Unrepeated segments from the buffer to the SRAM, and the stub from the
  # feed's nearest pin
  set segments {}
  foreach upper $cells lower [concat [lrange $cells 1 end] {{}}] {
    set load [expr {$lower eq "" ? $clock_pin : [$lower findITerm A]}]
    lappend segments [distance [where [$upper findITerm Y]] [where $load]]
  }
  set wire [tcl::mathfunc::max {*}$segments]
  set total [tcl::mathop::+ {*}$segments]
  set repeaters [lmap cell [lrange $cells 1 end] {$cell getName}]
  set stub ""
  foreach iterm [$feed getITerms] {
    if {[$iterm getInst] eq $buffer} { continue }
    set gap [distance [where $iterm] [where [$buffer findITerm A]]]
    if {$stub eq "" || $gap < $stub} { set stub $gap }
  }
  set pin [sta_pin $clock_pin]
  set name [get_full_name $pin]
  set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : "none"}]
  puts [format "FIGURE sram %s buffer %s loads %d feed %s late %s early %s slew %s limit %s wire %.1f total %.1f segments %s repeaters %d %s stub %.1f path %s" \
    $sram [$buffer getName] [llength [sinks_below $buffer]] [$feed getName] [shown [late $pin]] [shown [early $pin]] \
    [shown [get_property $pin slew_max_rise]] $limit $wire $total \
    [join [lmap segment $segments {format %.1f $segment}] ,] [llength $repeaters] \
    [expr {$repeaters eq "" ? "-" : [join $repeaters ,]}] $stub [join $path " "]]

  # Worst hold slack at the SRAM's inputs, FF
  if {"ff" ni $corners} { continue }
  set worst ""
  foreach data [get_pins -of_objects [get_cells $sram] -filter "direction==input"] {
    if {[get_name $data] eq "$sram/clk"} { continue }
    set slack [get_property $data slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
      set worst_pin [get_full_name $data]
    }
  }
  if {$worst ne ""} {
    puts [format "FIGURE sram_hold %s %.1f %s" $sram $worst $worst_pin]
  }
}

# ----------------------------------------------------------------------------
# Buffers of the clock trees that drive nothing
# ----------------------------------------------------------------------------

set unloaded {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set driver [driver_of $net]
  if {$driver eq ""} { continue }
  if {[llength [loads_of $net]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend unloaded [[$driver getInst] getName]
  }
}
puts "FIGURE unloaded [llength $unloaded] [join $unloaded { }]"

# ----------------------------------------------------------------------------
# Placement of the SRAM buffers
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_origin [lindex [[lindex $rows 0] getOrigin] 0]
set row_height [[[lindex $rows 0] getSite] getHeight]
foreach clock_pin $srams {
  set buffer [sram_buffer $clock_pin]
  if {$buffer eq ""} { continue }
  set box [$buffer getBBox]
  set overlaps {}
  foreach inst [$block getInsts] {
    if {$inst eq $buffer} { continue }
    set other [$inst getBBox]
    if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin]
        && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      lappend overlaps [$inst getName]
    }
  }
  set on_site [expr {([$box xMin] - $row_origin) % $site_width == 0
    && ([$box yMin] - [$core yMin]) % $row_height == 0}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
    && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  puts "FIGURE place [$buffer getName] status [$buffer getPlacementStatus] on_site $on_site inside $inside overlaps [llength $overlaps] [join $overlaps { }]"
}

# ----------------------------------------------------------------------------
# Repeater chains and their leaves
# ----------------------------------------------------------------------------

set chains [dict create]
foreach leaf [$block getInsts] {
  if {![regexp {^clkbuf_leaf_\d+_clk(_regs)?$} [$leaf getName]]} { continue }
  set driver [driver_of [[$leaf findITerm A] getNet]]
  if {$driver eq "" || ![repeater [$driver getInst]]} { continue }
  set head [$driver getInst]
  while {1} {
    set upper [driver_of [[$head findITerm A] getNet]]
    if {$upper eq "" || ![repeater [$upper getInst]]} { break }
    set head [$upper getInst]
  }
  dict lappend chains [$head getName] $leaf
}
foreach name [lsort [dict keys $chains]] {
  set head [$block findInst $name]
  set feed [[$head findITerm A] getNet]
  foreach leaf [dict get $chains $name] {
    set values [arrivals [lmap iterm [loads_of [[$leaf findITerm Y] getNet]] {sta_pin $iterm}]]
    lassign [spread $values] leaf_mean leaf_low leaf_high
    puts [format "FIGURE chain %s feed %s leaf %s sinks %d mean %.1f low %.1f high %.1f" \
      $name [$feed getName] [$leaf getName] [dict size $values] $leaf_mean \
      [lindex $leaf_low 1] [lindex $leaf_high 1]]
  }
}

# ----------------------------------------------------------------------------
# Loads that the SRAM buffers add to the tree
# ----------------------------------------------------------------------------

set feeds {}
foreach clock_pin $srams {
  set buffer [sram_buffer $clock_pin]
  if {$buffer eq "" || [$buffer findITerm A] eq "NULL"} { continue }
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL" && $input ni $feeds} { lappend feeds $input [$input getNet] }
}
foreach {input net} $feeds { $input disconnect }
estimate_parasitics -placement
set without [arrivals $registers]
foreach {input net} $feeds { $input connect $net }
estimate_parasitics -placement
set shift 0.0
set shifted none
dict for {name value} $before {
  if {![dict exists $without $name]} { continue }
  set change [expr {$value - [dict get $without $name]}]
  if {abs($change) > abs($shift)} { set shift $change; set shifted $name }
}
lassign [spread $without] mean_without
puts [format "FIGURE load_shift %.1f %s mean %.1f" $shift $shifted [expr {$mean - $mean_without}]]

# ----------------------------------------------------------------------------
# Alternative chain feeds
# ----------------------------------------------------------------------------

# REVIEW_CHAIN_FEEDS holds chain head and net pairs, the feeds that the
# retap tried and did not take. Every pair whose chain and net are both in
# the database is measured; one that the tree's last repair took out after
# the retap is passed over.
if {[info exists ::env(REVIEW_CHAIN_FEEDS)]} {
  foreach {name net_name} $::env(REVIEW_CHAIN_FEEDS) {
    set head [$block findInst $name]
    set net [$block findNet $net_name]
    if {$head eq "NULL" || $net eq "NULL" || ![dict exists $chains $name]} {
      puts "FIGURE alternative_missing $name $net_name"
      continue
    }
    set input [$head findITerm A]
    set original [$input getNet]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set values [arrivals $registers]
    lassign [spread $values] alt_mean alt_low alt_high
    set alt_early [dict create]
    foreach pin $registers {
      set value [early $pin]
      if {$value ne ""} { dict set alt_early [get_full_name $pin] $value }
    }
    lassign [spread $alt_early] unused alt_early_low alt_early_high
    set leaves {}
    foreach leaf [dict get $chains $name] {
      lassign [spread [arrivals [lmap iterm [loads_of [[$leaf findITerm Y] getNet]] {sta_pin $iterm}]]] leaf_mean
      lappend leaves [format %s:%.1f [$leaf getName] $leaf_mean]
    }
    puts [format "FIGURE alternative %s %s mean %.1f low %.1f %s high %.1f %s early_low %.1f early_high %.1f leaves %s" \
      $name $net_name $alt_mean [lindex $alt_low 1] [lindex $alt_low 0] [lindex $alt_high 1] [lindex $alt_high 0] \
      [lindex $alt_early_low 1] [lindex $alt_early_high 1] [join $leaves " "]]
    $input disconnect
    $input connect $original
    estimate_parasitics -placement
  }
}
# ----------------------------------------------------------------------------
# SRAM clock pins once the long clock wires are repaired
# ----------------------------------------------------------------------------

# The tree step's own repair, run last because it changes the tree
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(DONT_USE_CELLS)
repair_clock_nets -max_wire_length 60
detailed_placement
estimate_parasitics -placement
foreach clock_pin $srams {
  set pin [sta_pin $clock_pin]
  puts [format "FIGURE repaired %s late %.1f slew %.1f" [[$clock_pin getInst] getName] \
    [late $pin] [get_property $pin slew_max_rise]]
}
puts "FIGURE done"
