# ============================================================================
# handoff_readback.tcl : one read-back session of the hand-off views
# ============================================================================

# READBACK_STEP names the session, each run in a fresh OpenROAD or OpenSTA:
#
#   integrator  (OpenROAD) a level's LEF with the platform's, its Liberty at
#               every corner and its netlist, linked on the LEFs and
#               Liberty views an integrator has; the port lists compared,
#               and the SDC of each mode read on the netlist
#   arcs        (OpenSTA) a level at one corner, READBACK_SOURCE liberty
#               (its Liberty behind a wrapper with the same ports) or
#               database (netlist, SPEF and func SDC, the top's tiles read as
#               their Liberty): setup and hold slack through every port
#
# Results go to READBACK_OUT as tab-separated lines: "slack PORT KIND CLOCK
# MAX MIN", "missing WHAT WHY", "ports SOURCE COUNT", "info KEY VALUE...".

set step $::env(READBACK_STEP)
set out  [open $::env(READBACK_OUT) w]
proc result {args} { puts $::out [join $args "\t"]; flush $::out }

foreach lib $::env(READBACK_LIBS) { read_liberty $lib }

# Drivers that the SPEF leaves unannotated, as report_parasitic_annotation
# counts them
proc annotation {report} {
  set handle [open $report r]
  foreach line [split [read $handle] \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
      result info annotation [string map {" " _} $kind] $count
    }
  }
  close $handle
}

# ----------------------------------------------------------------------------
# Port lists
# ----------------------------------------------------------------------------

# Bits of the ports of a linked top, of a Liberty cell, or of a LEF macro
proc netlist_ports {} {
  lsort [lmap port [get_ports *] { get_full_name $port }]
}

# The views list the supplies as plain inputs of no capacitance; they are
# left out here and counted apart.
proc liberty_ports {cell supplies} {
  set names {}
  foreach pin [get_lib_pins [get_full_name $cell]/*] {
    if {[$pin is_bus] || [get_name $pin] in $supplies} continue
    lappend names [get_name $pin]
  }
  lsort $names
}

proc lef_ports {master} {
  set names {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    lappend names [$term getName]
  }
  lsort $names
}

proc compare_ports {what reference other} {
  set missing [lmap name $reference { if {$name in $other} continue; set name }]
  set extra   [lmap name $other { if {$name in $reference} continue; set name }]
  if {[llength $missing] || [llength $extra]} {
    result missing "ports of $what" "[llength $missing] not there ([lrange $missing 0 4]), [llength $extra] not expected ([lrange $extra 0 4])"
  } else {
    result info ports_agree $what [llength $reference]
  }
}

# ----------------------------------------------------------------------------
# Integrator: LEF, Liberty, netlist and SDC of one level
# ----------------------------------------------------------------------------

if {$step eq "integrator"} {
  set design $::env(READBACK_DESIGN)
  foreach lef $::env(READBACK_LEFS) { read_lef $lef }
  set master ""
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $design]
    if {$found ne "NULL"} { set master $found }
  }
  if {$master eq ""} {
    result missing "LEF macro $design" "not in [lindex $::env(READBACK_LEFS) end]"
    exit 1
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  result info lef_size [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
  result info lef_class [$master getType]
  set lef [lef_ports $master]
  result ports lef [llength $lef]
  set supplies {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    set layers {}
    set shapes 0
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        incr shapes
        set layer [[$box getTechLayer] getName]
        if {$layer ni $layers} { lappend layers $layer }
      }
    }
    result info supply [$term getName] [$term getSigType] $shapes [join $layers ,]
  }
  set obstructed {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $obstructed} { lappend obstructed $layer }
  }
  result info lef_obstructions [join $obstructed ,]

  # Every corner's view of the level, each a cell of its own library
  set supply_names [lmap term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue; $term getName }]
  foreach lib $::env(READBACK_VIEWS) {
    set before [get_lib_cells -quiet */$design]
    read_liberty $lib
    set cells [lmap cell [get_lib_cells -quiet */$design] { if {$cell in $before} continue; set cell }]
    if {[llength $cells] != 1} {
      result missing "Liberty cell $design" "not in $lib"
      continue
    }
    set cell [lindex $cells 0]
    set library [lindex [split [get_full_name $cell] /] 0]
    set listed [lmap name $supply_names {
      if {![llength [get_lib_pins -quiet $library/$design/$name]]} continue; set name }]
    result info liberty [file tail $lib] $library supplies_as_pins [join $listed ,]
    # Supply pins as the reader sees them (report_lib_cell stops OpenROAD
    # 26Q2 on a cell read without a design)
    set pg_pins {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_pwr_gnd]} { lappend pg_pins "[get_name $port]:[get_property $port direction]" }
    }
    $iterator finish
    result info pg_pins [file tail $lib] [join [lsort $pg_pins] ,]
    compare_ports "LEF and [file tail $lib]" $lef [liberty_ports $cell $supply_names]
  }

  read_verilog $::env(READBACK_NETLIST)
  link_design $design
  set unresolved [llength [get_cells -quiet -hierarchical -filter "is_hierarchical == true"]]
  result info hierarchical_cells $unresolved
  set netlist [netlist_ports]
  result ports netlist [llength $netlist]
  compare_ports "LEF and [file tail $::env(READBACK_NETLIST)]" $lef $netlist
  result info instances [llength [get_cells *]]

  if {[info exists ::env(READBACK_SPEF)] && $::env(READBACK_SPEF) ne ""} {
    read_spef $::env(READBACK_SPEF)
    report_parasitic_annotation > $::env(READBACK_OUT).annotation
    annotation $::env(READBACK_OUT).annotation
  }

  set ::clock_tree_built 1
  foreach sdc $::env(READBACK_SDCS) {
    if {[catch {read_sdc $sdc} message]} {
      result missing "SDC [file tail $sdc]" $message
    } else {
      result info sdc_read [file tail $sdc] [llength [all_clocks]]
    }
  }
  exit
}

# ----------------------------------------------------------------------------
# Arc sessions: a level as its Liberty, or as its netlist, SPEF and SDC
# ----------------------------------------------------------------------------

# The hand-off SDC without its port delays and derates. Every port that it
# gives a delay is timed at delay 0 against that delay's clock instead, in
# both sessions. The Liberty session keeps only the lines that name ports
# and clocks alone, since the cell has no pins inside.
set design $::env(READBACK_DESIGN)
set source $::env(READBACK_SOURCE)
set ideal [expr {[info exists ::env(READBACK_IDEAL)] && $::env(READBACK_IDEAL)}]
set handle [open $::env(READBACK_SDC) r]
set joined [string map [list "\\\n" " "] [read $handle]]
close $handle
set kept {}
set port_clocks [dict create]
foreach line [split $joined \n] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]\s*$} $line -> kind clock port]} {
    dict set port_clocks $port [list $kind $clock]
    continue
  }
  if {[regexp {^set_(input|output)_delay } $line]} {
    result missing "SDC line" "port delay not read: $line"
    continue
  }
  if {[regexp {^(set_timing_derate|current_design) } $line]} continue
  if {$ideal && [regexp {^set_driving_cell } $line]} continue
  if {$source eq "liberty" && [regexp {get_pins|get_cells|get_nets|get_lib_cells|reference_pin} $line]} continue
  lappend kept $line
}
set filtered $::env(READBACK_OUT).sdc
set handle [open $filtered w]
puts $handle [join $kept \n]
close $handle

if {$source eq "database"} {
  read_verilog $::env(READBACK_NETLIST)
  link_design $design
  read_spef $::env(READBACK_SPEF)
  report_parasitic_annotation > $::env(READBACK_OUT).annotation
  annotation $::env(READBACK_OUT).annotation
} else {
  read_verilog $::env(READBACK_WRAPPER)
  link_design readback_top
}
set ::clock_tree_built 1
if {[catch {read_sdc $filtered} message]} {
  result missing "SDC" $message
}

# The Liberty views are written without derates and uncertainty, so the
# comparison takes them off the database as well.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

set found_ports [lmap port [get_ports *] { get_full_name $port }]
dict for {port pair} $port_clocks {
  lassign $pair kind clock
  if {$port ni $found_ports} {
    result missing "port $port" "not in the $source session"
    continue
  }
  if {$kind eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

# Worst setup and hold slack through every port, in ps; "none" where no path
# is constrained
sta::worst_slack_cmd max
sta::worst_slack_cmd min
proc slack {port side} {
  # A port that drives or loads no pin (unused bits of a bus) reads 0 here
  set net [get_nets -quiet [get_full_name [get_ports $port]]]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} { return none }
  set value [get_property [get_ports $port] slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e20} { return none }
  return [format %.2f $value]
}
dict for {port pair} $port_clocks {
  if {$port ni $found_ports} continue
  lassign $pair kind clock
  result slack $port $kind $clock [slack $port max] [slack $port min]
}
result info done $source
