# ============================================================================
# views.tcl : Liberty timing view of one level at one corner
# ============================================================================

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Routed level and one corner
# ----------------------------------------------------------------------------

# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output and hides hold misses at the top.
read_db $::env(IN_DB)
foreach lib [concat $::env(VIEW_LIBS) $::env(VIEW_MACRO_LIBS)] {
  read_liberty $lib
}
read_spef $::env(IN_SPEF)

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------

# write_timing_model folds the clock port's driving cell into every arc
# (about 25 ps), which the top then counts twice. The functional SDC is read
# with set_driving_cell turned into a no-op.
set ::clock_tree_built 1

# The hand-off SDC is the functional one as the timer resolved it on this
# layout, drivers included, and is written from a session of its own.
if {[info exists ::env(OUT_SDC)]} {
  read_sdc $::env(SDC_FUNC)
  write_sdc -digits 3 $::env(OUT_SDC)
  puts "constraints of $::env(DESIGN) written to $::env(OUT_SDC)"
  exit
}

rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FUNC)
rename set_driving_cell ""
rename views_set_driving_cell set_driving_cell

# The top derates the view's arcs by its own 5%, so the tile's derates are
# taken off here to avoid counting them twice.
unset_timing_derate

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

# The model keeps the clock tree as min and max clock tree path groups on
# each clock pin. The next level's timer adds them as latency at the pin, and
# its clock tree builder balances the block against its registers by them.
set design $::env(DESIGN)
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) \
  -cell_name $design $::env(OUT_LIB)

set handle [open $::env(OUT_LIB) r]
set view [read $handle]
close $handle
set groups [regexp -all {timing_type : (?:min|max)_clock_tree_path;} $view]
if {$groups < 2} {
  error "expected clock tree path groups in $::env(OUT_LIB), found $groups"
}
regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\)} $view -> insertion
puts "$design view at $::env(VIEW_CORNER) written to $::env(OUT_LIB), clock insertion $insertion"
