# ============================================================================
# eco_route.tcl : detailed routing, extraction and report of an ECO pass
# ============================================================================
#
# Sourced at the end of eco.tcl, and by eco_retry.tcl once it has read the
# pass's database from before its detailed routing. Reads changed_cells,
# rerouted and eco_summary, and the environment that eco.tcl reads.

# ----------------------------------------------------------------------------
# Detailed routing of the changed nets
# ----------------------------------------------------------------------------

set drc_report $::env(OUT)/5_3_eco.drc.rpt
# The router stops after 24 iterations. In run R07 the first pass was clean
# after 7; the second met one marker from its 5th iteration on and kept it
# through all 64, an hour, and the marker step after the passes
# (flow/clear_markers.tcl) cleared it. A marker left at the 24th iteration
# goes to that step the same way.
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -droute_end_iter 24 -verbose 1
if {![design_is_routed]} {
  error "the ECO's detailed routing left unrouted nets"
}
global_connect
write_db $::env(OUT_DB)

set markers 0
if {[file exists $drc_report]} {
  set fh [open $drc_report r]
  foreach line [split [read $fh] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
  }
  close $fh
}
puts "eco: detailed routing left $markers markers"

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
read_spef $::env(OUT_SPEF)
eco_summary "extracted after the ECO"

set fh [open $::env(TIMING_REPORT) w]
puts $fh "design            $::env(DESIGN)"
puts $fh "cells_changed     $changed_cells"
puts $fh "nets_rerouted     $rerouted"
puts $fh "router_markers    $markers"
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
