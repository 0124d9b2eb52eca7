# ============================================================================
# eco_retry.tcl : an ECO pass's detailed routing again, after DRT-1231
# ============================================================================
#
# The router can stop with DRT-1231 (a pin without an access point) on a net
# that the pass did not change: the first ECO pass of trials T22 and T25
# stopped so at the scan enable of u_broadcast.key_data[32]_reg, 60% into
# its first iteration, every time. A probe on T25 (runs/t17_sram_feed_trials.rst)
# took that net's wire off, kept its global-route guides and routed again in
# a new session; the router passed the point.
#
# Run by flow/eco_pass.sh in a session of its own: reads the pass's database
# from before its detailed routing (OUT_DB with .before_drt.odb) and its
# counts (.before_drt.txt), takes off the wire of the net on each pin of
# ECO_STOPPED_PINS (one pin a line, as the router names it), and then
# routes, extracts and reports as eco.tcl does (flow/eco_route.tcl). Stops
# on a pin that is not in the design, or whose net has no wire or no guides,
# since routing again would not change what the router met. With
# ECO_REROUTE_ALL=1 it takes off the wires of every signal net that has
# guides instead (run R08's first pass met DRT-1231 at a second pin in its
# first retry's third iteration).

set before [file rootname $::env(OUT_DB)].before_drt
foreach file [list $before.odb $before.txt] {
  if {![file exists $file]} {
    error "eco_retry: $file is missing; the pass did not reach detailed routing"
  }
}
set eco_db $before.odb
source [file join [file dirname [info script]] eco_session.tcl]

set fh [open $before.txt r]
set counts [read $fh]
close $fh
foreach key {changed_cells rerouted} {
  if {![regexp "(?n)^$key (\[0-9\]+)\$" $counts -> value]} {
    error "eco_retry: $before.txt gives no $key"
  }
  set $key $value
}

set block [ord::get_db_block]
set pins [split [string trim $::env(ECO_STOPPED_PINS)] \n]
set all [expr {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) eq "1"}]
if {$all} {
  # The last resort of flow/eco_pass.sh: every signal net that has guides
  # loses its wire, so that the router routes the whole design from the
  # guides, as the first detailed routing did
  set taken 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    if {[llength [$net getGuides]] == 0} { incr kept; continue }
    odb::dbWire_destroy $wire
    incr taken
  }
  if {$taken == 0} { error "eco_retry: no net with a wire and guides to route again" }
  set rerouted [expr {$rerouted + $taken}]
  puts "eco: every signal net routed again from its guides: $taken wires taken off, $kept wires without guides kept"
  set pins {}
} elseif {[llength $pins] == 0} {
  error "eco_retry: ECO_STOPPED_PINS names no pin"
}
foreach pin $pins {
  set pin [string trim $pin]
  set cut [string last / $pin]
  if {$cut < 1} { error "eco_retry: '$pin' is not a cell pin" }
  set inst_name [string range $pin 0 [expr {$cut - 1}]]
  set term_name [string range $pin [expr {$cut + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco_retry: no cell $inst_name in the design" }
  set iterm [$inst findITerm $term_name]
  if {$iterm eq "NULL"} { error "eco_retry: cell $inst_name has no pin $term_name" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "eco_retry: $pin is on no net" }
  set guides [llength [$net getGuides]]
  if {$guides == 0} { error "eco_retry: net [$net getName] at $pin has no global-route guides" }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "eco_retry: net [$net getName] at $pin has no wire to take off"
  }
  odb::dbWire_destroy $wire
  incr rerouted
  puts "eco: the router stopped at $pin (DRT-1231); net [$net getName] loses its wire and keeps its $guides guides"
}

source [file join [file dirname [info script]] eco_route.tcl]
