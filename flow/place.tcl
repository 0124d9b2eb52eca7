# ============================================================================
# place.tcl : global placement, repair and legal placement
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

read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM)/setRC.tcl

set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$max_layer -clock M2-$max_layer
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

if {$::env(PLACE_STEP) eq "global"} {
  global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1

  # Timing-driven placement adds buffers after the grid's global_connect
  global_connect
  write_db $::env(OUT_DB)
  exit
}

# ----------------------------------------------------------------------------
# Repair and legal placement (after scan stitching)
# ----------------------------------------------------------------------------

# Every switching port gets a buffer of its own, so that a port's load does
# not follow the logic behind it. scan_en is held at 0 by the functional SDC,
# and buffer_ports skips inputs under case analysis, so it is freed first.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 10
global_connect
detailed_placement
check_placement -verbose
optimize_mirroring
write_db $::env(OUT_DB)

# ----------------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report $::env(TIMING_REPORT)

set core [[ord::get_db_block] getCoreArea]
set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set cells 0
set flops 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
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
report_checks -scenes ss -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format end >> $report
report_checks -scenes ss -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format short >> $report
report_checks -scenes ff -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -format end >> $report
report_checks -scenes ss -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
