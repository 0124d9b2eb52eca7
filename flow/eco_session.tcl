# ============================================================================
# eco_session.tcl : the session of an ECO pass up to its repair
# ============================================================================
#
# Sourced by eco.tcl (on the routed database, IN_DB) and by eco_retry.tcl
# (on the pass's database from before its detailed routing): thread count,
# the database named by ::eco_db, both corners, the functional constraints,
# wire estimates, routing layers and their adjustments, and eco_summary.

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Design, corners, constraints and parasitics
# ----------------------------------------------------------------------------

read_db $::eco_db

define_corners ss ff
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS_SS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(LIBS_FF) $::env(MACRO_LIBS_FF)] {
  read_liberty -corner ff $lib
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM)/setRC.tcl

# Clock nets that the balance changes are estimated as routed on M5, as the
# tree step estimates them, not at the platform's 51 ohm/um (the top's
# registers came out 21 ps earlier than estimated that way in run E03)
set_wire_rc -clock -layer M5

set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
if {[info exists ::env(GRT_ADJUSTMENTS)]} {
  foreach {layers value} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $value
  }
} else {
  set_global_routing_layer_adjustment M2-$max_layer 0.25
}
set_dont_use $::env(DONT_USE_CELLS)


proc eco_summary {title} {
  puts "eco: $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
  puts "eco: failing setup endpoints [sta::endpoint_violation_count max]"
  puts "eco: failing hold endpoints  [sta::endpoint_violation_count min]"
  puts "eco: max slew violations     [sta::max_slew_violation_count]"
  puts "eco: max cap violations      [sta::max_capacitance_violation_count]"
}
