# ============================================================================
# final.tcl : filler cells, final netlist and GDS
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(IN_DB)
set stem $::env(OUT_STEM)

# ----------------------------------------------------------------------------
# Filler cells and supplies
# ----------------------------------------------------------------------------

# Plain fillers only, because decap cells placed after routing can break
# spacing to the signal wires on M1.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $stem.odb

# ----------------------------------------------------------------------------
# Netlist and DEF
# ----------------------------------------------------------------------------

set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match FILLER* $name] || [string match TAPCELL* $name]} {
      lappend physical_cells $name
    }
  }
}
write_verilog -remove_cells $physical_cells $stem.v
write_def $stem.def

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout resolves relative LEF paths in a .lyt from the DEF's folder, and a
# wrong path drops the vias with only a warning. The LEFs are given with
# absolute paths in a copy of the platform's .lyt beside the DEF.
set handle [open $::env(PLATFORM)/KLayout/asap7.lyt r]
set technology [read $handle]
close $handle

set lef_entries ""
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
if {[regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology] != 1} {
  error "no lef-files entry in the platform's .lyt"
}
set handle [open $stem.lyt w]
puts -nonewline $handle $technology
close $handle

# The merge exits with the count of cells that found no GDS, so any such cell
# stops the stage. The platform's SRAMs are abstracts without a layout, so
# their cells are let through empty.
set in_files $::env(CELL_GDS)
if {[info exists ::env(MACRO_GDS)]} {
  lappend in_files {*}$::env(MACRO_GDS)
}
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$::env(DESIGN) \
  -rd in_def=[file normalize $stem.def] \
  -rd in_files=$in_files \
  -rd seal_file= -rd layer_map= \
  -rd out_file=[file normalize $stem.gds] \
  -rd tech_file=[file normalize $stem.lyt] \
  -r $::env(MERGE_SCRIPT) >@ stdout 2>@ stderr
puts "GDS written to $stem.gds"
