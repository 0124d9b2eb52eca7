# ============================================================================
# eco_clock.tcl : compute-clock balance on the routed top
# ============================================================================
#
# Sourced by eco.tcl at the top level. The flat skew of the compute clock
# (own check, 100 ps over every register of the top and the eight tiles)
# follows from three offsets that the tree builder leaves:
#   - clock-gate branches whose sinks sit far ahead of the other registers,
#   - the west tiles ahead of the east tiles (the east mouth's trunk is longer),
#   - the tiles' flops behind the top's registers.
# Each is mended by delay buffers at one net: the gate's output, the west
# mouth's input, or the register tree's root. Arrivals are the late ones
# at the slow corner with the SDC's derates; a tile's flops are taken from
# its clock pin's arrival and slew by the tile's clock table
# (flow/clock_table.tcl).
#
# Environment: TILE_CLOCK_TABLE.

source [file join [file dirname [info script]] clock_table.tcl]

namespace eval eco_clock {
  variable delay_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
    BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
  variable added 0
  variable touched [dict create]
  # A leaf group gets delay when its mean lies this far ahead of the top's
  # register mean; one whose latest sink lies this far behind is reported
  # (ps)
  variable early_tolerance 15.0
  variable late_tolerance 50.0
  # SRAM clock pins are aimed this far before the register mean (ps)
  variable sram_lead 10.0
}

# Driver iterm of a net, or "" for a port or an undriven net
proc eco_clock::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The clock input of a tree cell (buffer, inverter, clock gate)
proc eco_clock::clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { return [$inst findITerm CLK] }
  return [$inst findITerm A]
}

# The clock gate above a sink, or "" if only buffers lie between it and the
# port
proc eco_clock::gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set drv [driver $net]
    if {$drv eq ""} { return "" }
    set inst [$drv getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    set input [clock_input $inst]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc eco_clock::sinks {} {
  set block [ord::get_db_block]
  set registers {}
  set tiles {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      set iterm [$inst findITerm CLK]
      # Registers of clk only; the APB registers have a tree of their own
      if {[lsearch [get_name [get_property [sta_pin $iterm] clocks]] clk] >= 0} {
        lappend registers $iterm
      }
    } elseif {$master eq "match_tile"} {
      lappend tiles [$inst findITerm clk]
    }
  }
  list $registers $tiles
}

proc eco_clock::sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Late arrival (ps) of one sink; "" if the clock does not reach it
proc eco_clock::late {iterm} {
  set value [get_property [sta_pin $iterm] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
  return $value
}

# Late arrival (ps) of a tile's flops, from its clock pin
proc eco_clock::tile_late {iterm} {
  clock_table::tile_flops [sta_pin $iterm]
}

proc eco_clock::stats {iterms {kind register}} {
  set sum 0.0
  set count 0
  set low ""
  set high ""
  foreach iterm $iterms {
    set value [expr {$kind eq "tile" ? [tile_late $iterm] : [late $iterm]}]
    if {$value eq ""} { continue }
    set sum [expr {$sum + $value}]
    incr count
    if {$low eq "" || $value < $low} { set low $value }
    if {$high eq "" || $value > $high} { set high $value }
  }
  if {$count == 0} { return [list 0 0 0 0] }
  list $count [expr {$sum / $count}] $low $high
}

# The tiles split by side of the die
proc eco_clock::tile_sides {tiles} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set west {}
  set east {}
  foreach iterm $tiles {
    set box [[$iterm getInst] getBBox]
    if {([$box xMin] + [$box xMax]) / 2 < $middle} {
      lappend west $iterm
    } else {
      lappend east $iterm
    }
  }
  list $west $east
}

proc eco_clock::report {title} {
  lassign [sinks] registers tiles
  lassign [tile_sides $tiles] west east
  lassign [stats $registers] count mean low high
  puts [format "eco_clock %s: top registers %d, late mean %.1f, %.1f to %.1f ps" \
    $title $count $mean $low $high]
  puts "eco_clock $title: top registers by 10 ps:[histogram $registers]"
  foreach side {west east} {
    lassign [stats [set $side] tile] count mean low high
    puts [format "eco_clock %s: %s tiles' flops (clock table) mean %.1f ps" $title $side $mean]
  }
}

# A buffer between a net's driver and all its loads; returns the new inst
proc eco_clock::insert_delay {net master location {loads {}}} {
  variable added
  set block [ord::get_db_block]
  if {$loads eq {}} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clk_eco_delay_$added]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block clknet_eco_delay_$added]
  $delayed setSigType CLOCK
  incr added
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $delayed
  refresh [list $net $delayed]
  return $inst
}

# Both nets of a change get estimates from the incremental global route,
# since their extracted parasitics no longer fit them
proc eco_clock::refresh {nets} {
  variable touched
  foreach net $nets {
    est::estimate_parasitic_net [get_nets [$net getName]]
    dict set touched [$net getName] 1
  }
}

# The nets that the balance changed and that still exist
proc eco_clock::touched_nets {} {
  variable touched
  set block [ord::get_db_block]
  set nets {}
  foreach name [dict keys $touched] {
    if {[$block findNet $name] ne "NULL"} { lappend nets $name }
  }
  return $nets
}

proc eco_clock::remove_delay {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  refresh [list $in_net]
}

# Delay buffers go into a net, one at a time, each sized to bring the
# measure nearest to zero, until the measure is within the tolerance or no
# buffer improves it. measure is a command that returns the gap in ps:
# negative while the sinks behind the net are early.
# A cell of another size, with its nets estimated again for the new pins
proc eco_clock::resize {inst master} {
  replace_cell [get_cells [$inst getName]] $master
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
  }
  refresh $nets
}

proc eco_clock::delay_net {net location measure tolerance {limit 6} {loads {}}} {
  variable delay_sizes
  set gap [{*}$measure]
  for {set step 0} {$step < $limit && $gap < -$tolerance} {incr step} {
    set inst [insert_delay $net [lindex $delay_sizes 0] $location $loads]
    set loads {}
    set best ""
    foreach size $delay_sizes {
      resize $inst $size
      set trial [{*}$measure]
      if {$best eq "" || abs($trial) < abs($best_gap)} {
        set best $size
        set best_gap $trial
      }
    }
    if {abs($best_gap) >= abs($gap)} {
      remove_delay $inst
      break
    }
    resize $inst $best
    set gap [{*}$measure]
    puts [format "eco_clock: %s on %s, gap now %.1f ps" $best [$net getName] $gap]
    # The next buffer goes behind this one
    set net [[$inst findITerm Y] getNet]
  }
  return $gap
}

proc eco_clock::location_of {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin]
}

# ----------------------------------------------------------------------------
# The balance
# ----------------------------------------------------------------------------

# Clock buffers left with no load (a retapped repeater chain can leave
# its old branch buffer so) are taken out, the buffers above them in turn
proc eco_clock::remove_unloaded {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(clkbuf_|wire|max_length)} [$inst getName]]} { continue }
      set output [$inst findITerm Y]
      if {$output eq "NULL"} { continue }
      set net [$output getNet]
      set loads 0
      if {$net ne "NULL"} {
        if {[$net getSigType] ne "CLOCK"} { continue }
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} { incr loads }
        }
        incr loads [llength [$net getBTerms]]
      }
      if {$loads > 0} { continue }
      set input_net [[clock_input $inst] getNet]
      puts "eco_clock: [$inst getName] drives no load and is removed"
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      if {$input_net ne "NULL"} { refresh [list $input_net] }
      incr removed
    }
  }
}

proc eco_clock::balance {} {
  clock_table::load $::env(TILE_CLOCK_TABLE)
  set block [ord::get_db_block]
  remove_unloaded
  report "routed"

  lassign [sinks] registers tiles
  lassign [tile_sides $tiles] west east

  # 1. Leaf groups far ahead of the top's register mean get a delay buffer
  # ahead of their leaf buffer (behind their gate, so that the gate stays
  # where it is). Leaves far behind are reported and left as they are:
  # stronger repeaters above them, a repeater taken out, or their registers
  # moved to a nearby free-running leaf were each tried on the routed top
  # and not kept, because every one of them changes nets shared with other
  # leaves, whose extracted parasitics then give way to an estimate, and
  # the estimated latest sinks came later, not earlier.
  set leaves [dict create]
  foreach iterm $registers {
    set drv [driver [$iterm getNet]]
    if {$drv ne ""} { dict lappend leaves [[$drv getInst] getName] $iterm }
  }
  set top_mean [lindex [stats $registers] 1]
  dict for {name members} $leaves {
    lassign [stats $members] count mean low high
    set leaf [$block findInst $name]
    if {$mean < $top_mean - $::eco_clock::early_tolerance} {
      puts [format "eco_clock: leaf %s, %d sinks, mean %.1f ps (top %.1f)" \
        $name $count $mean $top_mean]
      set output [[lindex $members 0] getNet]
      set others 0
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $members $iterm] < 0} { incr others }
      }
      if {$others > 0} {
        # A repeater that also feeds other leaves gets the delay behind it,
        # for its own registers only. On R03 a delay ahead of wire10285, for
        # its one register, made the west channel's leaf behind it the latest
        # of the top by 27 ps.
        delay_net $output [location_of $leaf] \
          [list eco_clock::gap_to $members $top_mean] 10.0 4 $members
      } elseif {[string match BUF* [[$leaf getMaster] getName]]} {
        set input [$leaf findITerm A]
        delay_net [$input getNet] [location_of $leaf] \
          [list eco_clock::gap_to $members $top_mean] 10.0 4 [list $input]
      } else {
        delay_net [[$leaf findITerm GCLK] getNet] [location_of $leaf] \
          [list eco_clock::gap_to $members $top_mean] 10.0 4
      }
    } elseif {$high > $top_mean + $::eco_clock::late_tolerance} {
      puts [format "eco_clock: leaf %s, %d sinks, latest %.1f ps (top %.1f), left as it is" \
        $name $count $high $top_mean]
    }
  }

  # 1b. An SRAM clock pin far ahead of the register mean gets delay ahead of
  # its own buffer. Its target lies sram_lead before the mean, as at the
  # tree stage (flow/top_clock.tcl, choose_sram_feeds), because the SRAM
  # inputs hold the top's tightest hold margin. The mean is taken again,
  # since step 1 raised it (2.4 ps on R04). One far behind is reported.
  set top_mean [lindex [stats $registers] 1]
  set sram_target [expr {$top_mean - $::eco_clock::sram_lead}]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_sram_* [$inst getName]]} { continue }
    set pins [sram_pins $inst]
    lassign [stats $pins] count mean low high
    if {$count == 0} { error "no clock arrival behind [$inst getName]" }
    puts [format "eco_clock: %s, SRAM clock pin %.1f ps (target %.1f)" \
      [$inst getName] $mean $sram_target]
    if {$mean < $sram_target - $::eco_clock::early_tolerance} {
      set input [$inst findITerm A]
      delay_net [$input getNet] [location_of $inst] \
        [list eco_clock::gap_to $pins $sram_target] 10.0 4 [list $input]
    } elseif {$mean > $top_mean + $::eco_clock::late_tolerance} {
      puts [format "eco_clock: %s, SRAM clock pin %.1f ps (top %.1f), left as it is" \
        [$inst getName] $mean $top_mean]
    }
  }

  # 2. West tiles against east tiles
  set mouth [$block findInst clk_tile_west]
  if {$mouth eq "NULL"} { error "no clk_tile_west in the routed top" }
  set net [[$mouth findITerm A] getNet]
  delay_net $net [location_of $mouth] [list eco_clock::side_gap $west $east] 4.0

  # 3. Top registers against the tiles' flops: delay at the register
  # tree's root, behind the trunk's last delay buffer
  set root_net ""
  foreach inst [$block getInsts] {
    if {[regexp {^clk_delay_([0-9]+)$} [$inst getName] -> index]} {
      if {$root_net eq "" || $index > $last} {
        set last $index
        set root_net [[$inst findITerm Y] getNet]
        set root_inst $inst
      }
    }
  }
  if {$root_net eq ""} { error "no clk_delay buffer ahead of the register tree" }
  delay_net $root_net [location_of $root_inst] \
    [list eco_clock::tile_gap $registers $tiles] 4.0 10

  report "balanced"
}

# The clock pins below an SRAM buffer, through the repeaters on its wire.
# The buffer's own loads are its first repeater on most SRAMs, and on run
# R07 step 1b took that repeater's input for the SRAM pin, 50 to 100 ps too
# early, and delayed four SRAMs to the latest sinks of the engine.
proc eco_clock::sram_pins {inst} {
  set pins {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} { continue }
    if {[regexp {^(wire|max_length)} [[$iterm getInst] getName]]} {
      lappend pins {*}[sram_pins [$iterm getInst]]
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

proc eco_clock::histogram {iterms {offset 0.0}} {
  set bins [dict create]
  foreach iterm $iterms {
    set value [late $iterm]
    if {$value eq ""} { continue }
    dict incr bins [expr {int(($value + $offset) / 10) * 10}]
  }
  set text ""
  foreach bin [lsort -integer [dict keys $bins]] {
    append text " $bin:[dict get $bins $bin]"
  }
  return $text
}

proc eco_clock::gap_to {members target} {
  expr {[lindex [stats $members] 1] - $target}
}

proc eco_clock::side_gap {west east} {
  expr {[lindex [stats $west tile] 1] - [lindex [stats $east tile] 1]}
}

proc eco_clock::tile_gap {registers tiles} {
  expr {[lindex [stats $registers] 1] - [lindex [stats $tiles tile] 1]}
}
