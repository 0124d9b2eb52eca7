# ============================================================================
# cts.tcl : clock tree, timing repair and legal placement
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

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M4 to M6, so it is estimated as M5 (19 ohm/um) to avoid an oversized tree.
set_wire_rc -clock -layer M5

set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_dont_use $::env(DONT_USE_CELLS)

# The functional SDC holds scan_en at 0, which leaves its 2,400 loads
# unbuffered and the shift paths without hold repair. The flow leaves it free,
# so both modes are repaired at the functional period.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Scan enable and other electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 10 -verbose
detailed_placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

repair_clock_inverters

# At the top, the SRAM and tile clock pins are handled around the tree
if {[info exists ::env(TOP_CLOCK_SCRIPT)]} {
  source $::env(TOP_CLOCK_SCRIPT)
  take_clock_pins
}

# Dummy loads are left out, because the tree builder finds no physical
# master for the LVT inverter that it picks (CTS-0118).
set clock_buffer BUFx12_ASAP7_75t_R
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

if {[info exists ::env(TOP_CLOCK_SCRIPT)]} {
  place_clock_pins
}

estimate_parasitics -placement
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------

# The SDC measures its port budgets from the mean register clock arrival,
# which exists only once the tree is built, so it is read again here.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

puts "clock tree before repair"
report_clock_skew -scenes ss -setup -digits 1
report_clock_latency -scenes ss -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

# Hold inside the tile reads a few ps worse in flat timing at the top, so
# hold is repaired to a 6 ps margin.
repair_timing -setup_margin 0 -hold_margin 6 -verbose

detailed_placement
check_placement -verbose
global_connect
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
