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

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

# Transition limit of the inputs, if the level has one (section below)
set design $::env(DESIGN)
set input_limits [dict create match_tile 290]
set limit ""
if {[dict exists $input_limits $design]} {
  set limit [dict get $input_limits $design]
}
if {[info exists ::env(VIEW_INPUT_MAX_TRANSITION)]} {
  set limit $::env(VIEW_INPUT_MAX_TRANSITION)
}

# Characterization grid
# write_timing_model gives scalar checks and clock-to-output tables over the
# load alone, each from one analysis: the latest output, and the hold that
# the earliest data needs. Models are written over a grid of clock and data
# edges at the ports, and the outputs are timed early and late at every
# clock edge, so that flow/view_tables.py can give every check a table over
# both edges and every output an early arc beside the late one.
# write_timing_model applies no timing derate (the hold arcs came out
# identical with the SDC's 5% and without), so the level's derates on the
# checks are met only in flat timing. The next level derates the delay arcs
# by its own 5%.
unset_timing_derate
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] ni $clock_ports} { lappend clock_ports [get_full_name $source] }
  }
}

# Data edges reach the level's input limit, or the cells' 320 ps at a level
# without one, and clock edges twice the trunk's edge at the tile. The
# points lie close at fast edges, where the checks bend most: on R07's tile
# at SS, tables over 0, 145 and 290 ps left setup 5.5 ps optimistic behind
# the SDC's 19 ps data edge.
set clock_axis {0 15 30 50 80 120 200}
set data_axis [list 0 15 30 60 120 200 [expr {$limit ne "" ? $limit : 320}]]
set grid [file rootname $::env(OUT_LIB)].grid
file delete -force $grid
file mkdir $grid
set outputs [get_ports -filter "direction == output"]
set handle [open $grid/axes.tsv w]
puts $handle "clock\t[join $clock_axis \t]"
puts $handle "data\t[join $data_axis \t]"
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts $handle "source\t[get_name $clock]\t[get_full_name $source]"
  }
}
close $handle

# Pins on every port's net, the wire left out, for the capacitance ranges,
# and the constraints as resolved, for the exceptions at the ports
set handle [open $grid/pins.tsv w]
foreach port [get_ports *] {
  set net [get_nets -quiet [get_full_name $port]]
  set capacitance 0.0
  if {$net ne ""} {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set lib_port [$pin liberty_port]
      if {$lib_port ne "NULL"} {
        set capacitance [expr {$capacitance + [$lib_port capacitance NULL min] * 1e15}]
      }
    }
  }
  puts $handle "[get_full_name $port]\t[format %.5f $capacitance]"
}
close $handle
write_sdc -digits 3 $grid/constraints.sdc

# Early and late arrival and edge at every output, at the SDC's loads
# Outputs are timed before any model is written and at the loads as read:
# on R07's tile, a set_load after read_spef left the port nets without their
# wire capacitance, and so may the writer's own exchange of the port loads.
# flow/view_tables.py moves the writer's tables onto these figures.
set arrivals [open $grid/outputs.tsv w]
foreach clock_edge $clock_axis {
  set_input_transition $clock_edge [get_ports $clock_ports]
  sta::worst_slack_cmd min
  sta::worst_slack_cmd max
  foreach port $outputs {
    set name [get_full_name $port]
    set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach rf {rise fall} {
      set edge_times [dict create]
      foreach side {min max} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {\s(\S+) \^ clk_src } [$path tag] -> clock]} continue
          set time [expr {[$path arrival] * 1e12}]
          set key [list $clock $side]
          if {![dict exists $edge_times $key]} {
            dict set edge_times $key $time
          } elseif {$side eq "min"} {
            dict set edge_times $key [expr {min([dict get $edge_times $key], $time)}]
          } else {
            dict set edge_times $key [expr {max([dict get $edge_times $key], $time)}]
          }
        }
        $paths finish
      }
      set slews [list [get_property $port slew_min_$rf] [get_property $port slew_max_$rf]]
      foreach clock [lsort -unique [lmap key [dict keys $edge_times] { lindex $key 0 }]] {
        if {![dict exists $edge_times [list $clock min]] || ![dict exists $edge_times [list $clock max]]} {
          error "$name $rf from $clock has no early or no late arrival"
        }
        puts $arrivals [join [list $clock_edge [format %.5f $load] $name $clock $rf \
          [format %.5f [dict get $edge_times [list $clock min]]] \
          [format %.5f [dict get $edge_times [list $clock max]]] \
          [format %.5f [lindex $slews 0]] [format %.5f [lindex $slews 1]]] \t]
      }
    }
  }
}
close $arrivals

# Models over the grid
foreach clock_edge $clock_axis {
  set_input_transition $clock_edge [get_ports $clock_ports]
  foreach data_edge $data_axis {
    set_input_transition $data_edge [all_inputs -no_clocks]
    set model $grid/model_[format %g $clock_edge]_[format %g $data_edge].lib
    write_timing_model -library_name ${design}_$::env(VIEW_CORNER) -cell_name $design $model
  }
}

# The first model once more, which must come out the same, so that no model
# of the grid depends on those written before it
set first $grid/model_[format %g [lindex $clock_axis 0]]_[format %g [lindex $data_axis 0]].lib
set_input_transition [lindex $clock_axis 0] [get_ports $clock_ports]
set_input_transition [lindex $data_axis 0] [all_inputs -no_clocks]
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) -cell_name $design $grid/again.lib
foreach path [list $first $grid/again.lib] {
  set handle [open $path r]
  lappend texts [read $handle]
  close $handle
}
if {[lindex $texts 0] ne [lindex $texts 1]} {
  error "$grid/again.lib differs from $first: the grid's models depend on their order"
}
file delete $grid/again.lib
puts [format "%s view: %d models over clock edges {%s} and data edges {%s} ps" \
  $design [expr {[llength $clock_axis] * [llength $data_axis]}] $clock_axis $data_axis]

# Clock edge at the pin
# The clock tree path groups and the input limit below take the edge that
# the top's trunk must deliver at each corner. The tile's tree turns a slower
# edge into a later flop clock (29 ps more at SS from 0 to 80 ps), and on run
# R05 the ideal-edge clock-to-output arcs left the top 3.5 ps short at
# scan_out[30] in flat timing, behind 95.8 ps at the pin, which the tables
# over the clock edge now follow.
set clock_transitions [dict create match_tile {ss 100 tt 85 ff 75}]
set clock_edge 0
if {[dict exists $clock_transitions $design]} {
  set clock_edge [dict get $clock_transitions $design $::env(VIEW_CORNER)]
}
set_input_transition $clock_edge [get_ports $clock_ports]

# The model keeps the clock tree as min and max clock tree path groups on
# each clock pin. The next level's timer adds them as latency at the pin, and
# its clock tree builder balances the block against its registers by them.
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) \
  -cell_name $design $::env(OUT_LIB)

set handle [open $::env(OUT_LIB) r]
set view [read $handle]
close $handle

# ----------------------------------------------------------------------------
# Clock tree path groups
# ----------------------------------------------------------------------------

# write_timing_model picks the earliest and latest sink of a clock by the
# whole latency, a macro's own clock tree path included, but writes only the
# network latency up to that sink. When a tile's clock pin sets the extreme,
# the tile's internal latency is lost (at FF on E05 the max fell 105 ps under
# the min). Every value is written again as the latency that the timer
# reports with the macros' internal latency, less the source latency, which
# the writer leaves out too.
# Groups of a view with the place of each value
proc tree_groups {view} {
  set pattern {pin\("([^"]+)"\)|timing_sense : (\w+);\s*timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([^"]*)"\);}
  set groups {}
  set pin ""
  foreach {whole name sense bound rise fall} [regexp -all -inline -indices $pattern $view] {
    if {[lindex $name 0] >= 0} {
      set pin [string range $view {*}$name]
      continue
    }
    lappend groups [dict create pin $pin sense [string range $view {*}$sense] \
      bound [string range $view {*}$bound] \
      rise [list $rise [string range $view {*}$rise]] fall [list $fall [string range $view {*}$fall]]]
  }
  set headers [regexp -all {timing_type : (?:min|max)_clock_tree_path;} $view]
  if {$headers != [llength $groups]} {
    error "$headers clock tree path groups in $::env(OUT_LIB), [llength $groups] of them readable"
  }
  return $groups
}

set file [file rootname $::env(OUT_LIB)].clock_latency.rpt
report_clock_latency -include_internal_latency -digits 5 > $file
set handle [open $file r]
set report [read $handle]
close $handle

# Latency by clock, edge at the source, edge at the sink and bound
set latencies [dict create]
set clock ""
set edges ""
set source ""
foreach line [split $report \n] {
  if {[regexp {^Clock (\S+)$} $line -> clock]} {
    set edges ""
  } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
    set edges [list $from $to]
    set source ""
  } elseif {[regexp {^\s*(\S+)\s+(\S+) source latency$} $line -> early late]} {
    set source [list $early $late]
  } elseif {[regexp {^\s*(\S+)\s+(\S+) latency$} $line -> early late]} {
    if {$clock eq "" || $edges eq "" || $source eq ""
        || ![string is double -strict $early] || ![string is double -strict $late]} {
      error "unreadable latency in $file: $line"
    }
    dict set latencies $clock $edges min [expr {$early - [lindex $source 0]}]
    dict set latencies $clock $edges max [expr {$late - [lindex $source 1]}]
  }
}

# The writer gives groups only to a port with one clock, so a port that two
# clocks share is never looked up.
set pin_latencies [dict create]
dict for {clock edges} $latencies {
  foreach source [get_property [get_clocks $clock] sources] {
    dict set pin_latencies [get_full_name $source] $edges
  }
}

# VIEW_CLOCK_TREE_AS_WRITTEN keeps the writer's values, so that the check
# below can be seen to refuse them (E05's FF view).
set as_written [expr {[info exists ::env(VIEW_CLOCK_TREE_AS_WRITTEN)] && $::env(VIEW_CLOCK_TREE_AS_WRITTEN)}]
if {!$as_written} {
  foreach group [lreverse [tree_groups $view]] {
    set pin [dict get $group pin]
    set sense [dict get $group sense]
    set bound [dict get $group bound]
    foreach edge {fall rise} {
      lassign [dict get $group $edge] range old
      switch $sense {
        positive_unate { set from $edge }
        negative_unate { set from [expr {$edge eq "rise" ? "fall" : "rise"}] }
        default { error "clock tree path of $pin with timing sense $sense" }
      }
      if {![dict exists $pin_latencies $pin [list $from $edge] $bound]} {
        error "no $bound latency $from to $edge for clock pin $pin in $file"
      }
      set new [dict get $pin_latencies $pin [list $from $edge] $bound]
      if {![string is double -strict $old] || $new < $old - 0.001} {
        error "$bound latency $from to $edge of $pin reads $new ps, the writer gave $old ps"
      }
      set view [string replace $view {*}$range [format %.5f $new]]
      puts [format "%s %s %s clock tree path %s to %s: %s ps, written %s ps" \
        $design $pin $bound $from $edge [format %.5f $new] $old]
    }
  }
  set handle [open $::env(OUT_LIB) w]
  puts -nonewline $handle $view
  close $handle
}

# Every clock tree path's min must be at or under its max
set bounds [dict create]
foreach group [tree_groups $view] {
  foreach edge {rise fall} {
    set value [lindex [dict get $group $edge] 1]
    set key "[dict get $group pin] [dict get $group sense] $edge"
    if {![string is double -strict $value]} {
      error "unreadable [dict get $group bound] clock tree path $key in $::env(OUT_LIB): '$value'"
    }
    dict set bounds $key [dict get $group bound] $value
  }
}
dict for {key pair} $bounds {
  if {![dict exists $pair min] || ![dict exists $pair max]} {
    error "clock tree path $key in $::env(OUT_LIB) lacks its min or max"
  }
  if {[dict get $pair min] > [dict get $pair max]} {
    error "clock tree path $key in $::env(OUT_LIB): min [dict get $pair min] ps above max [dict get $pair max] ps"
  }
}

# ----------------------------------------------------------------------------
# Transition limit at the inputs
# ----------------------------------------------------------------------------

# A view carries no transition limit on its inputs of its own, so the next
# level's repair and sign-off would judge no slew at them, while the wire
# inside the level adds to the slew at its first loads (design review K1).
# The tile's inputs get a limit of 290 ps: on the routed tile the wire from a
# pin to its first loads adds at most 14.3 ps at SS and 14.5 ps at FF, so
# those loads stay at 304.5 ps or less, 15.5 ps inside the cells' 320 ps
# (specification, section 11.4). Every input of the view gets the limit, once
# this session has shown that an edge of that transition at every input
# leaves every pin inside the level within its own limit.
# VIEW_INPUT_MAX_TRANSITION overrides the table (the self-test gives one that
# must fail). The check tables above end at this limit, and this section
# changes no arc.
if {$limit ne ""} {
  set_input_transition $limit [all_inputs]
  set worst 0.0
  set worst_pin ""
  set loads 0
  foreach port [get_ports -filter "direction == input"] {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq ""} { continue }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      incr loads
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin "[get_full_name $pin] behind [get_full_name $port]"
      }
    }
  }
  if {$loads == 0} {
    error "no loads found on the inputs of $design"
  }
  set file [file rootname $::env(OUT_LIB)].input_slew.rpt
  report_check_types -max_slew -violators > $file
  set handle [open $file r]
  set over [regexp -all -line {\(VIOLATED\)} [read $handle]]
  close $handle
  puts [format "%s inputs at %s ps: %d first loads, worst %.1f ps at %s, %d pins over their limit" \
    $design $limit $loads $worst $worst_pin $over]
  if {$over > 0} {
    error "an input transition of $limit ps leaves $over pins of $design over their slew limit (see $file)"
  }
  set count [regsub -all {(\n(\s*)direction : input;)} $view "\\1\n\\2max_transition : $limit;" view]
  if {$count == 0} {
    error "no input pin found in $::env(OUT_LIB)"
  }
  set handle [open $::env(OUT_LIB) w]
  puts -nonewline $handle $view
  close $handle
  puts "$design view: max_transition $limit ps on $count input groups"
}
set groups [regexp -all {timing_type : (?:min|max)_clock_tree_path;} $view]
if {$groups < 2} {
  error "expected clock tree path groups in $::env(OUT_LIB), found $groups"
}
regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\)} $view -> insertion
puts "$design view at $::env(VIEW_CORNER) written to $::env(OUT_LIB), clock insertion $insertion"
