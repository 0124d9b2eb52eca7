# ============================================================================
# clear_markers.tcl : route again the nets that the last ECO pass left marked
# ============================================================================
#
# The detailed router of an ECO pass can end with markers that its own
# iterations do not clear. In run R06 the second pass ended with one: an M2
# spacing between net12560 and the abstract obstruction of g_tile[3]. In all
# 64 iterations the router put a via from M2 to M3 on the first M3 track
# outside the tile's east edge, 27 nm from it, where the via's M2 enclosure
# comes 13 nm from the tile's M2 obstruction; it moved that via along the
# edge (y 68.4, 72.1, 70.2 um) but never off that track. Every vertical edge
# of the tile has its first outside track at that distance.
#
# This step reads the last pass's marker report. For each marker whose
# sources include a hardened block (a tile's abstract), it puts routing
# obstructions along the whole edge of that block nearest the marker, on the
# marker's layer and the routing layers above and below it (M2 and up), each
# one spacing plus half a wire wide, so that no wire may use the first track
# outside the edge and no via may land beside it. An obstruction on the
# marker's layer alone was not enough: in trial T15 on R06's database the
# router put the via back on that track in a short with it, since it costs
# the via's enclosure on the lower layer only when it checks, not when it
# routes; a wire on the upper layer's first track is blocked outright. The
# step then takes off the wires of every net named by a marker and routes
# them again with the incremental global route and the detailed router. The
# obstructions are removed before the database is written, so the result
# holds no shape that is not the design's. With no marker the database and
# extraction pass through unchanged. The step changes no cell.
#
# Environment: IN_DB, IN_SPEF, IN_MARKERS (the last pass's final marker
# report), OUT_DB, OUT_SPEF, TIMING_REPORT, OUT (folder for this step's own
# reports), THREADS, and the level settings that route.tcl reads.

source [file join [file dirname [info script]] drc_markers.tcl]

set_thread_count $::env(THREADS)

read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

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

set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
if {[info exists ::env(GRT_ADJUSTMENTS)]} {
  foreach {layers value} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $value
  }
} else {
  set_global_routing_layer_adjustment M2-$max_layer 0.25
}

proc timing_summary {title} {
  puts "clear: $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  puts "clear: failing setup endpoints [sta::endpoint_violation_count max]"
  puts "clear: failing hold endpoints  [sta::endpoint_violation_count min]"
  puts "clear: max slew violations     [sta::max_slew_violation_count]"
}

proc write_timing_report {markers_before rerouted markers_after} {
  set fh [open $::env(TIMING_REPORT) w]
  puts $fh "design            $::env(DESIGN)"
  puts $fh "cells_changed     0"
  puts $fh "markers_before    $markers_before"
  puts $fh "nets_rerouted     $rerouted"
  puts $fh "router_markers    $markers_after"
  puts $fh "slew_violations   [sta::max_slew_violation_count]"
  puts $fh "setup_failing     [sta::endpoint_violation_count max]"
  puts $fh "hold_failing      [sta::endpoint_violation_count min]"
  close $fh
  report_worst_slack -max -digits 1 >> $::env(TIMING_REPORT)
  report_worst_slack -min -digits 1 >> $::env(TIMING_REPORT)
  report_tns -max -digits 1 >> $::env(TIMING_REPORT)
  report_tns -min -digits 1 >> $::env(TIMING_REPORT)
  report_checks -scenes ss -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format end >> $::env(TIMING_REPORT)
  report_checks -scenes ff -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -format end >> $::env(TIMING_REPORT)
  report_check_types -max_slew -max_capacitance -violators >> $::env(TIMING_REPORT)
}

set markers [drc_markers::read $::env(IN_MARKERS)]
puts "clear: [llength $markers] markers in $::env(IN_MARKERS)"

if {[llength $markers] == 0} {
  # Nothing to clear: the database and its extraction pass through
  write_db $::env(OUT_DB)
  file copy -force $::env(IN_SPEF) $::env(OUT_SPEF)
  read_spef $::env(OUT_SPEF)
  timing_summary "no marker; database passed through"
  write_timing_report 0 0 0
  exit
}

# ----------------------------------------------------------------------------
# Obstructions along the blocks' edges, and the nets to route again
# ----------------------------------------------------------------------------

global_route -start_incremental

set obstructions {}
set strips [dict create]
set nets_to_route [dict create]
foreach marker $markers {
  set box [dict get $marker box]
  lassign $box mx0 my0 mx1 my1
  puts "clear: [dict get $marker type] on [dict get $marker layer] at ($mx0, $my0) - ($mx1, $my1):\
    nets [dict get $marker nets], insts [dict get $marker insts] [dict get $marker others]"
  if {[dict get $marker nets] eq {}} {
    error "clear: a marker names no net, so no wire can be routed again"
  }
  foreach name [dict get $marker nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "clear: no net $name in the database" }
    dict set nets_to_route $name $net
  }
  set layer [$tech findLayer [dict get $marker layer]]
  if {$layer eq "NULL"} { error "clear: no layer [dict get $marker layer]" }
  # The marker's layer and the routing layers beside it, M2 and up
  set layers {}
  foreach candidate [list [$layer getLowerLayer] $layer [$layer getUpperLayer]] {
    if {$candidate eq "NULL"} { continue }
    # the cut layers between them
    if {[$candidate getType] eq "CUT"} {
      set candidate [expr {$candidate eq [$layer getLowerLayer] ?
        [$candidate getLowerLayer] : [$candidate getUpperLayer]}]
    }
    if {$candidate eq "NULL" || [$candidate getType] ne "ROUTING"} { continue }
    if {[$candidate getRoutingLevel] < 2} { continue }
    lappend layers $candidate
  }
  foreach name [dict get $marker insts] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "clear: no instance $name in the database" }
    if {![[$inst getMaster] isBlock]} { continue }
    # The block's edge nearest the marker
    set b [$inst getBBox]
    set x0 [expr {round($mx0 * $dbu)}]; set y0 [expr {round($my0 * $dbu)}]
    set x1 [expr {round($mx1 * $dbu)}]; set y1 [expr {round($my1 * $dbu)}]
    set gaps [list \
      west  [expr {abs($x1 - [$b xMin])}] east  [expr {abs($x0 - [$b xMax])}] \
      south [expr {abs($y1 - [$b yMin])}] north [expr {abs($y0 - [$b yMax])}]]
    set edge ""; set best ""
    foreach {side gap} $gaps {
      if {$best eq "" || $gap < $best} { set edge $side; set best $gap }
    }
    foreach strip_layer $layers {
      set key "$name $edge [$strip_layer getName]"
      if {[dict exists $strips $key]} { continue }
      set width [expr {[$strip_layer getSpacing] + [$strip_layer getWidth] / 2}]
      switch $edge {
        west  { set strip [list [expr {[$b xMin] - $width}] [$b yMin] [$b xMin] [$b yMax]] }
        east  { set strip [list [$b xMax] [$b yMin] [expr {[$b xMax] + $width}] [$b yMax]] }
        south { set strip [list [$b xMin] [expr {[$b yMin] - $width}] [$b xMax] [$b yMin]] }
        north { set strip [list [$b xMin] [$b yMax] [$b xMax] [expr {[$b yMax] + $width}]] }
      }
      # No cell may lie under the strip, or the strip would take its access
      lassign $strip sx0 sy0 sx1 sy1
      foreach other [$block getInsts] {
        set ob [$other getBBox]
        if {[$ob xMax] > $sx0 && [$ob xMin] < $sx1 && [$ob yMax] > $sy0 && [$ob yMin] < $sy1
            && ![[$other getMaster] isBlock]} {
          error "clear: cell [$other getName] lies under the strip along the $edge edge of $name"
        }
      }
      dict set strips $key $strip
      lappend obstructions [odb::dbObstruction_create $block $strip_layer $sx0 $sy0 $sx1 $sy1]
      puts "clear: obstruction on [$strip_layer getName] along the $edge edge of $name,\
        ([expr {$sx0 / double($dbu)}], [expr {$sy0 / double($dbu)}]) -\
        ([expr {$sx1 / double($dbu)}], [expr {$sy1 / double($dbu)}])"
    }
  }
}

dict for {name net} $nets_to_route {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "clear: wire of $name taken off"
}
set rerouted [dict size $nets_to_route]

global_route -end_incremental -congestion_report_file $::env(OUT)/5_5_clear.congestion.rpt

# ----------------------------------------------------------------------------
# Detailed routing, then the obstructions come off
# ----------------------------------------------------------------------------

set drc_report $::env(OUT)/5_5_clear.drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
if {![design_is_routed]} {
  error "clear: detailed routing left unrouted nets"
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
global_connect
write_db $::env(OUT_DB)

# An empty report is no marker; a missing one is an error
set left [llength [drc_markers::read $drc_report]]
puts "clear: detailed routing left $left markers"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
read_spef $::env(OUT_SPEF)
timing_summary "extracted after routing the marked nets again"
write_timing_report [llength $markers] $rerouted $left
