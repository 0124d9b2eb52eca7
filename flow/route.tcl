# ============================================================================
# route.tcl : global routing with repair, then detailed routing
# ============================================================================

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Design, corners and constraints
# ----------------------------------------------------------------------------

read_db $::env(IN_DB)

# SS (0.63 V, 100 C) for setup, FF for hold
define_corners ss ff
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS_SS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(LIBS_FF) $::env(MACRO_LIBS_FF)] {
  read_liberty -corner ff $lib
}

# Port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM)/setRC.tcl

# Scan enable left free, so that repair also covers the shift paths
unset_case_analysis [get_ports scan_en]

set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
# A level may set its own adjustments as pairs of layer range and value
if {[info exists ::env(GRT_ADJUSTMENTS)]} {
  foreach {layers value} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $value
  }
} else {
  set_global_routing_layer_adjustment M2-$max_layer 0.25
}
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------------

proc write_timing_summary {report} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu  [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set cells 0
  set flops 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} { incr flops }
    if {[string match *_SL [$master getName]]} { incr slvt }
  }

  set fh [open $report w]
  puts $fh "design      $::env(DESIGN)"
  puts $fh "cells       $cells"
  puts $fh "flops       $flops"
  puts $fh "slvt_cells  $slvt"
  puts $fh [format "cell_area   %.1f um2" $cell_area]
  puts $fh [format "core_area   %.1f um2" $core_area]
  puts $fh [format "utilization %.1f %%" [expr {100.0 * $cell_area / $core_area}]]
  close $fh

  report_worst_slack -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_tns -max -digits 1 >> $report
  report_tns -min -digits 1 >> $report
  set fh [open $report a]
  puts $fh "failing setup endpoints [sta::endpoint_violation_count max]"
  puts $fh "failing hold endpoints  [sta::endpoint_violation_count min]"
  close $fh
  report_clock_skew -scenes ss -setup -digits 1 >> $report
  report_clock_skew -scenes ff -hold -digits 1 >> $report
  report_clock_latency -scenes ss -digits 1 >> $report
  report_clock_latency -scenes ff -digits 1 >> $report
  report_checks -scenes ss -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format end >> $report
  report_checks -scenes ss -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format short >> $report
  report_checks -scenes ff -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -format end >> $report
  report_checks -scenes ss -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

if {$::env(ROUTE_STEP) eq "global"} {
  set congestion $::env(OUT)/5_1_grt.congestion.rpt

  pin_access
  if {[catch {global_route -congestion_report_file $congestion -verbose} message]} {
    write_db $::env(OUT)/5_1_grt.failed.odb
    error "global routing left overflow, see $congestion: $message"
  }

  # Repair on global-route parasitics
  estimate_parasitics -global_routing
  puts "global route before repair"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  repair_design -slew_margin 15 -cap_margin 10 -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion

  estimate_parasitics -global_routing
  repair_timing -setup_margin 0 -hold_margin 6 -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion
  check_placement -verbose

  # The ASAP7 LEFs carry no antenna rules and the library has no diode, so
  # antennas are only checked here, and repair_antennas is not run.
  if {[check_antennas -report_file $::env(OUT)/5_1_grt.antenna.rpt]} {
    error "antenna violations after global routing"
  }

  global_connect
  write_db $::env(OUT_DB)

  estimate_parasitics -global_routing
  write_timing_summary $::env(TIMING_REPORT)
  exit
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

if {![grt::have_routes]} {
  error "$::env(IN_DB) holds no global routes"
}

set drc_report $::env(OUT)/5_route.drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1

check_antennas -report_file $::env(OUT)/5_route.antenna.rpt
if {![design_is_routed]} {
  error "detailed routing left unrouted nets"
}
write_db $::env(OUT_DB)

# Markers left by the router, one line each in its report
set markers 0
if {[file exists $drc_report]} {
  set fh [open $drc_report r]
  foreach line [split [read $fh] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
  }
  close $fh
}
puts "detailed routing left $markers markers"

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows write_db
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(OUT)/5_route.spef
read_spef $::env(OUT)/5_route.spef

write_timing_summary $::env(TIMING_REPORT)
set fh [open $::env(TIMING_REPORT) a]
puts $fh "router markers $markers"
close $fh
