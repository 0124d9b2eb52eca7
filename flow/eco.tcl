# ============================================================================
# eco.tcl : timing and slew repair on the routed database
# ============================================================================
#
# Reads the routed database with its extracted parasitics, repairs slew,
# setup and hold in the functional mode (scan_en held at 0, as sign-off
# times it), legalises only the new and resized cells, and reroutes only
# the nets whose pins changed or moved. The result is extracted again.
#
# Environment: IN_DB, IN_SPEF, OUT_DB, OUT_SPEF, TIMING_REPORT, and the
# margins ECO_SLEW_MARGIN (percent, for repair_design), ECO_SLEW_MARGIN_PS
# (for the slew rounds), ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps), besides
# the level settings that route.tcl reads.
#
# The pass writes its database as it stands before detailed routing
# (OUT_DB with .before_drt.odb, and .before_drt.txt with its counts), so
# that flow/eco_pass.sh can route it again in a session of its own
# (flow/eco_retry.tcl) when the router stops on DRT-1231.

set eco_db $::env(IN_DB)
source [file join [file dirname [info script]] eco_session.tcl]
# The router's extraction times the design. Nets that the ECO changes are
# estimated from the incremental global route until they are extracted
# again at the end: the estimate is made once for all nets, so that the
# resizer estimates changed nets that way, and the extraction is read over
# it.
global_route -start_incremental
estimate_parasitics -global_routing
read_spef $::env(IN_SPEF)


eco_summary "routed database"

# ----------------------------------------------------------------------------
# What the repair may change
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Each cell's master and place, and each signal net's pins with their
# positions, so that only changed cells move and changed nets are rerouted.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]:[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "[$bterm getName]"
  }
  return [lsort $pins]
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    lappend nets $net
  }
  return $nets
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before [dict create]
foreach net [signal_nets $block] {
  dict set nets_before [$net getName] [net_signature $net]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock balance (the top)
# ----------------------------------------------------------------------------

if {[info exists ::env(ECO_CLOCK_BALANCE)] && $::env(ECO_CLOCK_BALANCE)} {
  source [file join [file dirname [info script]] eco_clock.tcl]
  eco_clock::balance
  # The resizer refuses nets changed behind its back (EST-0104) until a
  # placement estimate has cleared them, so all nets are estimated once
  # more, the global-route estimate and then the extraction are read over
  # it, and the nets that the balance changed get their estimate back.
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  read_spef $::env(IN_SPEF)
  foreach name [eco_clock::touched_nets] {
    est::estimate_parasitic_net [get_nets $name]
  }
  eco_clock::report "re-estimated"
  # The port budgets count from the mean register arrival, which moved
  read_sdc $::env(SDC_FUNC)
  eco_summary "after the clock balance"
}

# Repair reads the extraction of each net it has not changed (the source
# "detailed_routing"); with the global-route source it would judge every net
# by the estimate, which here reads slews up to a third lower.
est::set_parasitics_src detailed_routing
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10 -verbose
eco_summary "after slew repair"

# repair_design leaves pins over the limit, or just under it, where the
# extraction reads more than its estimate (long nets on M2 and M3). Every pin
# within ECO_SLEW_MARGIN_PS of its own limit (the cells' 320 ps, an SRAM's
# 227 ps, a tile input's 290 ps) has its driver made one size stronger, or,
# where the driver is a flop, a macro or a tile, the net gets a buffer at its
# driver, for a few rounds. The margin is the one derived in the
# specification, section 11.4, for a metal ECO or re-extraction after this.
proc slew_violators {} {
  set pins {}
  set margin $::env(ECO_SLEW_MARGIN_PS)
  # report_check_types prints and returns nothing, so it goes through a
  # file; without -violators it lists the pins by slack, the worst first
  set file $::env(OUT)/5_3_eco.slew.rpt
  report_check_types -max_slew -max_count 20000 > $file
  set handle [open $file r]
  set text [read $handle]
  close $handle
  set listed 0
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+(-?[0-9.]+) \((?:VIOLATED|MET)\)} $line -> name slack]} {
      incr listed
      if {$slack < $margin} {
        dict set pins $name 1
      }
    }
  }
  if {$listed == 0} {
    error "no slew check read from $file"
  }
  if {[dict size $pins] == $listed} {
    error "all $listed listed pins lie within the slew margin; list more than that"
  }
  dict keys $pins
}

proc stronger_master {master} {
  set name [$master getName]
  if {![regexp {^([A-Za-z0-9]+?)x([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $name -> base drive flavour vt]} {
    return ""
  }
  set best ""
  set best_drive 1000
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set cname [$candidate getName]
      if {![regexp "^${base}x(\[0-9\]+)(f?)_ASAP7_75t_${vt}\$" $cname -> cdrive]} { continue }
      if {$cdrive > $drive && $cdrive < $best_drive
          && [$candidate getWidth] <= 3 * [$master getWidth]} {
        set best $cname
        set best_drive $cdrive
      }
    }
  }
  return $best
}

proc fix_slews {} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 4} {incr round} {
    set violators [slew_violators]
    puts "eco: slew round $round, [llength $violators] pins over the limit less $::env(ECO_SLEW_MARGIN_PS) ps"
    if {$violators eq {}} { break }
    set done [dict create]
    foreach name $violators {
      set pin [get_pins $name]
      set net [get_nets -of_objects $pin]
      set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
      if {$driver eq "" || [dict exists $done [get_full_name $net]]} { continue }
      dict set done [get_full_name $net] 1
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      set master [$inst getMaster]
      set stronger ""
      if {![$master isBlock] && ![string match SDF* [$master getName]]
          && ![string match ICG* [$master getName]]} {
        set stronger [stronger_master $master]
      }
      if {$stronger ne ""} {
        puts "eco: [$inst getName] [$master getName] -> $stronger"
        replace_cell [get_cells [get_full_name [get_cells -of_objects $driver]]] $stronger
      } else {
        set box [$inst getBBox]
        set dbu [$block getDbUnitsPerMicron]
        set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
        puts "eco: buffer after [get_full_name $driver]"
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_full_name $net] -location $location
      }
    }
  }
}

fix_slews
eco_summary "after the slew rounds"

# Buffer removal is left out. Removing a repeater merges two nets, and on
# run R03 the incremental global route did not hold one of them (GRT-0013 on
# net2656, a repeater net in front of a tile's scan input), which stopped
# the pass.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
eco_summary "after setup repair"

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
eco_summary "after hold repair"

# Only new and resized cells are legalised; every other cell is locked.
set locked {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed_cells
  }
}
puts "eco: $changed_cells new or resized cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of nets whose pins changed or moved are taken off, so that the
# incremental global route and the detailed router route them again.
set rerouted 0
foreach net [signal_nets $block] {
  set name [$net getName]
  if {[dict exists $nets_before $name] &&
      [dict get $nets_before $name] eq [net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"

global_route -end_incremental -congestion_report_file $::env(OUT)/5_3_eco.congestion.rpt


# ----------------------------------------------------------------------------
# The database before detailed routing, for a retry in a new session
# ----------------------------------------------------------------------------

set before [file rootname $::env(OUT_DB)].before_drt
write_db $before.odb
set fh [open $before.txt w]
puts $fh "changed_cells $changed_cells"
puts $fh "rerouted $rerouted"
close $fh

source [file join [file dirname [info script]] eco_route.tcl]
