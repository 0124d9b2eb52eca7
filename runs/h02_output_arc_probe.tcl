# ============================================================================
# h02_output_arc_probe.tcl : probe of the top's Liberty output arcs (run H02)
# ============================================================================
# Reads the routed top of a build as flow/views.tcl does at SS (database,
# libraries, SPEF, the functional SDC with set_driving_cell as a no-op, no
# derate) and either
#   PROBE_MODE=sweep  reports clk -> m_axis_tdata[0] (rise) at several output
#                     loads and clock-port transitions, or
#   PROBE_MODE=model  writes the timing model with every output load set to 0.
# Run from the project root with build/ holding the build, for example:
#   PROBE_MODE=sweep VIEW_LIBS="<SS cell libraries>" \
#   VIEW_MACRO_LIBS="<SRAM libraries> build/match_tile/match_tile.ss.lib" \
#   PROBE_OUT=<folder> openroad -exit -threads 4 runs/h02_output_arc_probe.tcl
# It builds nothing and writes only into PROBE_OUT.

read_db build/match_engine/6_final.odb
foreach lib [concat $::env(VIEW_LIBS) $::env(VIEW_MACRO_LIBS)] { read_liberty $lib }
read_spef build/match_engine/5_5_clear.spef
set ::clock_tree_built 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/match_engine.func.sdc
rename set_driving_cell ""
rename views_set_driving_cell set_driving_cell
unset_timing_derate

set port [get_ports {m_axis_tdata[0]}]
if {$::env(PROBE_MODE) eq "model"} {
  set_load 0 [all_outputs]
  write_timing_model -library_name probe_ss -cell_name match_engine \
    $::env(PROBE_OUT)/noload_ss.lib
  puts "PROBE model written to $::env(PROBE_OUT)/noload_ss.lib"
} else {
  set_clock_uncertainty 0 [all_clocks]
  set_output_delay 0 -clock clk $port
  foreach load {5.76 23.04} {
    set_load -pin_load $load $port
    foreach transition {0 20 40 60} {
      set_input_transition $transition [get_ports clk]
      sta::redirect_string_begin
      report_checks -path_delay max -rise_to $port -format end -digits 1
      set report [sta::redirect_string_end]
      if {![regexp {m_axis_tdata\[0\] \(output\)\s+\S+\s+(\S+)} $report -> arrival]} {
        error "probe: no arrival in the report:\n$report"
      }
      puts [format "PROBE load %.2f fF  clk transition %2d ps  arrival %s ps" \
        $load $transition $arrival]
    }
  }
}
