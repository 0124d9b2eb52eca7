# ============================================================================
# top_clock.tcl : SRAM and tile clock pins around the top's clock tree
# ============================================================================

# Sourced by cts.tcl at the top: take_clock_pins before the tree is built,
# place_clock_pins after it.

source [file join [file dirname [info script]] clock_table.tcl]
clock_table::load $::env(TILE_CLOCK_TABLE)

# ----------------------------------------------------------------------------
# Pins taken off before the tree
# ----------------------------------------------------------------------------

proc take_clock_pins {} {
  global block srams tiles clock_net
  # The tree builder puts SRAMs and hardened blocks on one macro tree, balanced
  # coarsely by the blocks' insertion delay, which clocked the top's registers
  # 300 ps after the tiles. At the top, the SRAM and tile clock pins are taken
  # off first: the SRAMs go onto the register tree after it is built, and the
  # tiles onto a trunk of their own that is matched to the registers.
  set block [ord::get_db_block]
  set srams {}
  set tiles {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists ::env(CTS_SRAM_MASTERS)] && $master in $::env(CTS_SRAM_MASTERS)} {
      lappend srams [$inst findITerm clk]
    } elseif {[info exists ::env(CTS_BLOCK_MASTERS)] && $master in $::env(CTS_BLOCK_MASTERS)} {
      lappend tiles [$inst findITerm clk]
    }
  }
  set clock_net [[$block findBTerm clk] getNet]
  foreach clock_pin [concat $srams $tiles] {
    $clock_pin disconnect
  }
}

# Nets take a clknet_ prefix, because a Verilog module holds nets and
# instances in one name space.
proc place_clock_pins {} {
  global block srams tiles clock_net clock_buffer

  # ----------------------------------------------------------------------------
  # SRAM clock pins on the register tree
  # ----------------------------------------------------------------------------

  # Each SRAM gets a buffer of its own at its clock pin, fed from the net two
  # levels above the nearest leaf of the free-running register tree, so that
  # it is never clocked through a clock gate. A leaf's own net clocked the
  # SRAMs 100 ps after their registers, which turns into hold buffers on every
  # SRAM input, while the read paths have over 300 ps to spare.
  proc manhattan {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
  }

  set leaves {}
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_leaf_\d+_clk(_regs)?$} [$inst getName]]} {
      lappend leaves $inst
    }
  }
  set sram_buffer [[ord::get_db] findMaster $::sram_buffer_master]
  set index 0
  foreach clock_pin $srams {
    set sram [$clock_pin getInst]
    set pin_location [lrange [$clock_pin getAvgXY] 1 2]
    set nearest ""
    foreach leaf $leaves {
      set distance [manhattan [$leaf getLocation] $pin_location]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    if {$nearest eq ""} {
      error "no leaf of the clk register tree for [$sram getName]"
    }
    set driver [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
    $driver setLocation {*}$pin_location
    $driver setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block clknet_sram_$index]
    $sram_net setSigType CLOCK
    set feed [[$nearest findITerm A] getNet]
    set upper [$feed getFirstOutput]
    if {$upper ne "NULL" && $upper ne ""} {
      set feed [[[$upper getInst] findITerm A] getNet]
    }
    [$driver findITerm A] connect $feed
    [$driver findITerm Y] connect $sram_net
    $clock_pin connect $sram_net
    puts "[$sram getName] clocked beside [$nearest getName]"
    incr index
  }

  # ----------------------------------------------------------------------------
  # Tile trunk
  # ----------------------------------------------------------------------------

  # One buffer at the clock port drives a buffer at each group's mouth, which
  # drives that group's four tile clock pins.
  if {[llength $tiles] > 0} {
    set buffer_master [[ord::get_db] findMaster $clock_buffer]
    set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set port_y [$port_box yMax]
    set die [$block getDieArea]

    # A strong buffer at the port feeds both trees, so that the port's weak
    # driver sees one load and neither tree's delay moves the other's.
    set root [odb::dbInst_create $block $buffer_master clk_root]
    $root setLocation $port_x [expr {$port_y + 1000}]
    $root setPlacementStatus PLACED
    set root_net [odb::dbNet_create $block clknet_root]
    $root_net setSigType CLOCK
    foreach iterm [$clock_net getITerms] {
      $iterm disconnect
      $iterm connect $root_net
    }
    [$root findITerm A] connect $clock_net
    [$root findITerm Y] connect $root_net
    set clock_net $root_net

    set trunk_root [odb::dbInst_create $block $buffer_master clk_tile_root]
    $trunk_root setLocation $port_x [expr {$port_y + 2000}]
    $trunk_root setPlacementStatus PLACED
    set trunk_net [odb::dbNet_create $block clknet_tile_trunk]
    $trunk_net setSigType CLOCK
    [$trunk_root findITerm A] connect $clock_net
    [$trunk_root findITerm Y] connect $trunk_net

    foreach side {west east} {
      set group_pins {}
      set sum_x 0
      set sum_y 0
      foreach clock_pin $tiles {
        set box [[$clock_pin getInst] getBBox]
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {($centre_x < [$die xMax] / 2) == ($side eq "west")} {
          lappend group_pins $clock_pin
          set location [$clock_pin getAvgXY]
          incr sum_x [lindex $location 1]
          incr sum_y [lindex $location 2]
        }
      }
      if {[llength $group_pins] == 0} {
        continue
      }
      set count [llength $group_pins]
      set mouth [odb::dbInst_create $block $buffer_master clk_tile_$side]
      $mouth setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $mouth setPlacementStatus PLACED
      set group_net [odb::dbNet_create $block clknet_tile_$side]
      $group_net setSigType CLOCK
      [$mouth findITerm A] connect $trunk_net
      [$mouth findITerm Y] connect $group_net
      foreach clock_pin $group_pins {
        $clock_pin connect $group_net
      }
      puts "clk_tile_$side drives $count tile clock pins"
    }

    # The trunk runs over 200 um from the port to each mouth, so its long
    # wires get repeaters before the trunk is matched.
    detailed_placement
    estimate_parasitics -placement
    repair_clock_nets -max_wire_length 60
    detailed_placement
    retap_repeated_leaves
    choose_sram_feeds

    # A chain that moves changes the load on an SRAM buffer's feed, so the
    # SRAM feeds are chosen again after it, for two rounds at most
    for {set round 0} {$round < 2 && [retap_again] > 0} {incr round} {
      choose_sram_feeds
    }

    # The tiles' flops sit a whole tile tree behind their pins, which the
    # timer leaves to the view's arcs and does not add to the pin's arrival.
    # The tile's clock table gives them from the pin's arrival and slew, and
    # buffers go into the trunk or ahead of the register tree until the mean
    # late arrival at the tiles' flops is within 5 ps of that at the top's
    # registers.
    set_propagated_clock [all_clocks]
    set register_pins {}
    foreach pin [get_pins -hierarchical */CLK] {
      set cell_name [get_property [get_cells -of_objects $pin] ref_name]
      if {([string match SDFH* $cell_name] || [string match DFF* $cell_name])
          && [lsearch [get_name [get_property $pin clocks]] clk] >= 0} {
        lappend register_pins $pin
      }
    }

    # With both corners loaded the late arrival is the slow corner's
    proc mean_arrival {pins {offset 0.0}} {
      set sum 0.0
      set count 0
      foreach pin $pins {
        set late [get_property $pin arrival_max_rise]
        if {[string is double -strict $late] && abs($late) < 1e6} {
          set sum [expr {$sum + $late - $offset}]
          incr count
        }
      }
      if {$count < 0.99 * [llength $pins]} {
        error "only $count of [llength $pins] pins have a clock arrival"
      }
      expr {$sum / $count}
    }
    set tile_pins {}
    foreach clock_pin $tiles {
      lappend tile_pins [get_pins "[[$clock_pin getInst] getName]/clk"]
    }

    # The register tree's own root pins, taken before any buffer goes in
    set register_roots {}
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clk_tile_root"} {
        lappend register_roots $iterm
      }
    }
    proc arrival_gap {register_pins tile_pins} {
      estimate_parasitics -placement
      set registers [mean_arrival $register_pins]
      set sum 0.0
      foreach pin $tile_pins {
        set flops [clock_table::tile_flops $pin]
        if {$flops eq ""} { error "no clock arrival at [get_full_name $pin]" }
        set sum [expr {$sum + $flops}]
      }
      set tile_flops [expr {$sum / [llength $tile_pins]}]
      list [expr {$registers - $tile_flops}] $registers $tile_flops
    }

    # Each step tries every buffer size and keeps the one nearest to zero gap,
    # and stops once no size improves on the step before.
    set sizes {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R
      BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
    lassign [arrival_gap $register_pins $tile_pins] gap registers tile_flops
    for {set step 0} {$step < 40 && abs($gap) > 5.0} {incr step} {
      puts [format "trunk step %d: registers %.1f ps, tile flops %.1f ps" \
        $step $registers $tile_flops]

      # Delay goes ahead of whichever side is early
      if {$gap > 0} {
        set loads [list [$trunk_root findITerm A]]
      } else {
        set loads $register_roots
      }
      set driven [[lindex $loads 0] getNet]
      set delay [odb::dbInst_create $block $buffer_master clk_delay_$step]
      $delay setLocation $port_x [expr {$port_y + 2000}]
      $delay setPlacementStatus PLACED
      set delayed [odb::dbNet_create $block clknet_delay_$step]
      $delayed setSigType CLOCK
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $delayed
      }
      [$delay findITerm A] connect $driven
      [$delay findITerm Y] connect $delayed

      set best ""
      foreach size $sizes {
        $delay swapMaster [[ord::get_db] findMaster $size]
        set trial [lindex [arrival_gap $register_pins $tile_pins] 0]
        if {$best eq "" || abs($trial) < abs($best_gap)} {
          set best $size
          set best_gap $trial
        }
      }
      if {abs($best_gap) >= abs($gap)} {
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $driven
        }
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delayed
        break
      }
      $delay swapMaster [[ord::get_db] findMaster $best]
      lassign [arrival_gap $register_pins $tile_pins] gap registers tile_flops
    }
    puts [format "trunk matched: registers %.1f ps, tile flops %.1f ps" $registers $tile_flops]
    detailed_placement
  }

  # Data nets are repaired to 30% under the slew limit, since extraction
  # reads slews up to 1.38 times the placement estimate (specification,
  # section 11)
  estimate_parasitics -placement
  repair_design -slew_margin 30 -cap_margin 20 -verbose
  detailed_placement
}

# ----------------------------------------------------------------------------
# Leaves behind repeaters
# ----------------------------------------------------------------------------

# A leaf whose sinks lie far from its branch, such as the registers in a
# mouth channel beside the tiles' clock pins, is fed through repeaters that
# the tree builder adds to the long wire, and its sinks come 60 to 80 ps
# after the rest. Each repeater chain is moved up the tree, one or two
# levels, to the net whose arrival brings the latest of the leaves below it
# nearest to the mean of the top's registers. A chain often feeds several
# leaves, so it is judged once, on all of them, by the leaf whose sinks come
# last: the balance on the routed top can delay the earlier leaves, but
# makes no leaf earlier. Judged by the mean of all sinks, as before, the
# chain to the west channel's leaf stayed where it was on run R04, its far
# leaf 78 ps after the top's mean at the balance.
proc repeater_name {inst} {
  regexp {^(wire|max_length)\d+$} [$inst getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc late_mean {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $late] && abs($late) < 1e6} {
      set sum [expr {$sum + $late}]
      incr count
    }
  }
  if {$count == 0} { return "" }
  expr {$sum / $count}
}

# Latest late mean among the leaves of a chain, from leaf and pin pairs
proc latest_leaf {pairs} {
  set groups [dict create]
  foreach {leaf pin} $pairs { dict lappend groups $leaf $pin }
  set latest ""
  dict for {leaf pins} $groups {
    set mean [late_mean $pins]
    if {$mean ne "" && ($latest eq "" || $mean > $latest)} { set latest $mean }
  }
  return $latest
}

# A tree buffer left with no load once its chains have moved is taken out,
# and the one above it in turn
proc remove_unloaded_branch {net} {
  global block
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return }
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(clkbuf_|wire|max_length)} [$driver getName]]} { return }
    set upper [[$driver findITerm A] getNet]
    puts "clock tree: [$driver getName] drives no load and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upper
  }
}

proc retap_repeated_leaves {} {
  global block
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set registers {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell_name [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match SDFH* $cell_name] && [lsearch [get_name [get_property $pin clocks]] clk] >= 0} {
      lappend registers $pin
    }
  }
  set target [late_mean $registers]
  puts [format "repeated leaves: top registers' late mean %.1f ps" $target]

  # Chains by their first repeater, with the sinks of every leaf below
  set chains [dict create]
  foreach leaf [$block getInsts] {
    if {![regexp {^clkbuf_leaf_\d+_clk(_regs)?$} [$leaf getName]]} { continue }
    set head [net_driver [[$leaf findITerm A] getNet]]
    if {$head eq "" || ![repeater_name $head]} { continue }
    while {1} {
      set upper [net_driver [[$head findITerm A] getNet]]
      if {$upper eq "" || ![repeater_name $upper]} { break }
      set head $upper
    }
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        dict lappend chains [$head getName] [$leaf getName] \
          [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }

  dict for {name pairs} $chains {
    set sinks {}
    foreach {leaf pin} $pairs { lappend sinks $pin }
    set head [$block findInst $name]
    set input [$head findITerm A]
    set original [$input getNet]

    # Candidate nets: the branch that feeds the chain, then one and two
    # levels above it
    set candidates [list $original]
    set net $original
    for {set level 0} {$level < 2} {incr level} {
      set branch [net_driver $net]
      if {$branch eq "" || ![string match clkbuf_* [$branch getName]]} { break }
      set net [[$branch findITerm A] getNet]
      lappend candidates $net
    }

    set best ""
    set tried {}
    foreach candidate $candidates {
      $input disconnect
      $input connect $candidate
      estimate_parasitics -placement
      set latest [latest_leaf $pairs]
      if {$latest eq ""} { continue }
      lappend tried $candidate $latest
      if {$best eq "" || abs($latest - $target) < abs($best_latest - $target)} {
        set best $candidate
        set best_latest $latest
        set best_mean [late_mean $sinks]
      }
      if {$candidate eq $original} {
        set before $latest
        set before_mean [late_mean $sinks]
      }
    }
    $input disconnect
    $input connect $best
    puts [format "repeated leaves: chain %s (%d sinks) from %s, latest leaf %.1f ps, mean %.1f ps, was %.1f and %.1f ps" \
      $name [llength $sinks] [$best getName] $best_latest $best_mean $before $before_mean]

    # Every feed tried, for the second judgement once the SRAM feeds stand
    dict set ::retap_feeds $name [lmap {candidate latest} $tried {$candidate getName}]

    # The feeds not taken, which the design review measures again
    foreach {candidate latest} $tried {
      if {$candidate ne $best} {
        puts [format "repeated leaves: chain %s alternative %s, latest leaf %.1f ps" \
          $name [$candidate getName] $latest]
      }
    }
    if {$best ne $original} {
      remove_unloaded_branch $original
    }
  }

  # Moved chains can leave a wire longer than the repeater spacing
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length 60
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Repeater chains judged again with the SRAM buffers in place
# ----------------------------------------------------------------------------

# The retap chooses each chain's feed before the SRAM buffers load the tree.
# On run R09's tree, chain wire10294 on the feed one level above its own
# would have made the latest top register 3.0 ps earlier and the late
# spread as much narrower (design review K29). So once the SRAM feeds
# stand, each chain's feeds that the retap tried are tried again, and the
# chain keeps the one that no other betters over all the top's registers
# at SS: no later latest register, no earlier earliest register and no
# wider spread, the measure of the review's retap cases. Where no feed
# meets all three, the chain keeps the feed with the earliest latest
# register, and the log says so. The trunk match that follows moves all
# registers alike, so it keeps the order. A feed whose driver stands more
# than one repeater spacing from the chain's head is passed over, since
# the tree's repair is not run after the SRAM feeds.
set retap_feeds [dict create]
set retap_reach 60.0
# Differences under the review's 0.1 ps reading do not move a chain
set retap_tie 0.05

proc register_span {registers} {
  set low ""
  set high ""
  foreach pin $registers {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} { continue }
    if {$low eq "" || $late < $low} { set low $late }
    if {$high eq "" || $late > $high} { set high $late }
  }
  if {$low eq ""} { error "no top register has a clock arrival" }
  list $low $high
}

proc retap_again {} {
  global block retap_feeds retap_reach retap_tie
  set dbu [$block getDbUnitsPerMicron]
  set_propagated_clock [all_clocks]

  # The registers that the design review's cases measure
  set registers {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell_name [get_property [get_cells -of_objects $pin] ref_name]
    if {([string match SDFH* $cell_name] || [string match DFF* $cell_name])
        && [lsearch [get_name [get_property $pin clocks]] clk] >= 0} {
      lappend registers $pin
    }
  }

  set moved 0
  dict for {name names} $retap_feeds {
    set head [$block findInst $name]
    if {$head eq "NULL"} {
      puts "retap again: chain $name is no longer in the tree"
      continue
    }
    set input [$head findITerm A]
    set current [$input getNet]
    lassign [$head getLocation] head_x head_y

    # The feed that the chain has now, then the others that the retap tried
    set candidates [list $current]
    foreach net_name $names {
      set net [$block findNet $net_name]
      if {$net eq "NULL" || $net eq $current} { continue }
      set driver [net_driver $net]
      if {$driver eq ""} { continue }
      lassign [$driver getLocation] x y
      set reach [expr {(abs($x - $head_x) + abs($y - $head_y)) / double($dbu)}]
      if {$reach > $retap_reach} {
        puts [format "retap again: chain %s, feed %s passed over, its driver %.1f um away" \
          $name $net_name $reach]
        continue
      }
      lappend candidates $net
    }

    set spans {}
    foreach candidate $candidates {
      $input disconnect
      $input connect $candidate
      estimate_parasitics -placement
      lassign [register_span $registers] low high
      lappend spans [list $candidate $low $high]
      puts [format "retap again: chain %s on %s, top registers %.1f to %.1f ps" \
        $name [$candidate getName] $low $high]
    }

    # A feed that no other betters, else the earliest latest register
    set best ""
    foreach span $spans {
      lassign $span candidate low high
      set bettered 0
      foreach other $spans {
        lassign $other unused other_low other_high
        if {$other_high < $high - $retap_tie || $other_low > $low + $retap_tie
            || $other_high - $other_low < $high - $low - $retap_tie} { set bettered 1 }
      }
      if {!$bettered} { set best $span; break }
    }
    if {$best eq ""} {
      set best [lindex [lsort -real -index 2 $spans] 0]
      puts "retap again: chain $name, every feed is bettered by another in one measure"
    }
    set chosen [lindex $best 0]
    $input disconnect
    $input connect $chosen
    if {$chosen ne $current} {
      puts [format "retap again: chain %s moved from %s to %s, top registers %.1f to %.1f ps" \
        $name [$current getName] [$chosen getName] [lindex $best 1] [lindex $best 2]]
      # The feed left, which the design review measures as an alternative
      puts [format "repeated leaves: chain %s alternative %s, chosen first by the retap" \
        $name [$current getName]]
      remove_unloaded_branch $current
      incr moved
    }
  }
  estimate_parasitics -placement
  return $moved
}

# ----------------------------------------------------------------------------
# SRAM feeds by arrival
# ----------------------------------------------------------------------------

# The SRAM buffers are first fed two nets above their nearest leaf. On run
# R04 that net lay inside a repeater chain for the key macros 0 and 2, whose
# clock pins then came 789.5 ps late at SS (flat), 82 ps after the top's
# register mean and the latest sinks of the whole engine, while the state
# macros, fed from a tree level, came 40 ps before the mean. Each SRAM
# buffer is now moved to the free-running register-tree net near its pin
# whose estimate brings the SRAM clock pin nearest to the top's register
# mean less sram_lead: a few ps early, because the SRAM inputs hold the
# top's tightest hold margin (+1.1 ps on R04) and their read paths have
# over 300 ps to spare. The buffer sits beside the net's nearest pin, so
# that the tree net gets a short stub and the buffer drives the wire to the
# SRAM.
set sram_lead 10.0
# Nets with a pin this close to the SRAM's clock pin are tried (um)
set sram_reach 120.0
# A one-net estimate read up to 50 ps off the whole estimate in trial T09,
# so the best few by the one-net estimate are tried again with the whole
set sram_finalists 5
# Largest move of a register by the SRAM buffers' loads (ps)
set sram_shift 8.0

# True if the net is driven by a buffer of the register tree with no clock
# gate, tile trunk or SRAM buffer between it and the clk port
proc free_register_net {net} {
  set seen 0
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      # The walk must end at the clk port, not at pclk's
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "clk"} { return $seen }
      }
      return 0
    }
    set name [$driver getName]
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master]} { return 0 }
    if {[regexp {^(clkbuf_sram_|clk_tile_)} $name]} { return 0 }
    set seen 1
    set net [[$driver findITerm A] getNet]
  }
  return $seen
}

# The SRAM clock pin below a buffer, through its repeaters
proc sram_pin_of {driver} {
  lassign [sram_chain $driver] repeaters clock_pin
  return [get_pins "[[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]"]
}

# Repeaters from an SRAM buffer down to its SRAM, and the SRAM clock pin
proc sram_chain {driver} {
  set repeaters {}
  set net [[$driver findITerm Y] getNet]
  while {[llength $repeaters] < 20} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} {
      error "[$driver getName]: [llength $loads] loads on [$net getName], one expected"
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list $repeaters $load]
    }
    if {![regexp {^(wire|max_length)} [$inst getName]]} {
      error "[$driver getName] drives [$inst getName], neither a repeater nor an SRAM"
    }
    lappend repeaters $inst
    set net [[$inst findITerm Y] getNet]
  }
  error "[$driver getName]: no SRAM within 20 repeaters"
}

# Repeaters on an SRAM clock wire are taken out and placed again along it,
# so that no unrepeated segment exceeds sram_spacing. The spacing stays
# 15 um under the trees' 60 um for legalisation, which moved repeaters
# placed evenly from 50 to 59.9 um apart in trial T17.
#
# The key macros' clock pins sit at their far corners, up to 113 um from
# the nearest tree net, two stages more than a register's leaf. With RVT
# BUFx12 the best feed left key macro 0 38 ps after its aim in T17, so the
# SRAM buffers and repeaters are LVT.
set sram_spacing 45.0
set sram_jump 58.0
set sram_buffer_master BUFx12_ASAP7_75t_L
# Each finalist feed is tried with the SRAM buffer at three sizes. BUFx4
# has half the input capacitance of BUFx12 (0.53 against 1.16 fF), so it
# moves the registers on its feed less, and comes later: on run R08's tree
# the best feed of state macro 0 with BUFx12 stood 18 ps before the aim
# and the next 19 ps after it, both beyond check-review-sram's 15 ps.
# BUFx16f comes earlier: on R09's placement, with a repeater chain moved
# onto its feed (trial T27), key macro 0 came 15.6 ps after its aim with
# BUFx12 and 11.0 ps after it with BUFx16f.
set sram_buffer_masters [list $sram_buffer_master BUFx4_ASAP7_75t_L BUFx16f_ASAP7_75t_L]
set sram_repeater BUFx16f_ASAP7_75t_L

proc strip_sram_wire {driver} {
  lassign [sram_chain $driver] repeaters clock_pin
  if {[llength $repeaters] == 0} { return }
  $clock_pin disconnect
  foreach inst $repeaters {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  $clock_pin connect [[$driver findITerm Y] getNet]
}

# True if a repeater centred at a point lies on a placement row, clear of
# the row's ends. Rows stop about 1 um short of each macro.
proc free_point {x y} {
  global block sram_rows sram_repeater
  if {![info exists sram_rows]} {
    set sram_rows [dict create]
    foreach row [$block getRows] {
      set box [$row getBBox]
      dict lappend sram_rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
  }
  set master [[ord::get_db] findMaster $sram_repeater]
  set half_width [expr {[$master getWidth] / 2}]
  dict for {bottom spans} $sram_rows {
    foreach span $spans {
      lassign $span left right top
      if {$y >= $bottom && $y < $top && $x - $half_width >= $left && $x + $half_width <= $right} {
        return 1
      }
    }
  }
  return 0
}

# The point a run along an L route from a start point
proc route_point {order x0 y0 dx dy run} {
  if {$order eq "x"} {
    set along [expr {min($run, abs($dx))}]
    set rest [expr {$run - $along}]
    list [expr {int($x0 + ($dx < 0 ? -$along : $along))}] [expr {int($y0 + ($dy < 0 ? -$rest : $rest))}]
  } else {
    set along [expr {min($run, abs($dy))}]
    set rest [expr {$run - $along}]
    list [expr {int($x0 + ($dx < 0 ? -$rest : $rest))}] [expr {int($y0 + ($dy < 0 ? -$along : $along))}]
  }
}

proc repeat_sram_wire {driver} {
  global block sram_spacing sram_repeater
  strip_sram_wire $driver
  lassign [sram_chain $driver] repeaters clock_pin
  lassign [lrange [$driver getLocation] 0 1] x0 y0
  set master [[ord::get_db] findMaster $sram_repeater]
  set x0 [expr {$x0 + [[$driver getMaster] getWidth] / 2}]
  set y0 [expr {$y0 + [[$driver getMaster] getHeight] / 2}]
  lassign [lrange [$clock_pin getAvgXY] 1 2] x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  if {$length <= $sram_spacing * [$block getDbUnitsPerMicron]} { return 0 }

  # Along each L route, every repeater goes to the farthest free point
  # within the spacing of the one before, so that repeaters stand on rows
  # rather than over macros, where legalisation would move them anywhere
  # (60 um segments on key macros 0 and 2 in trial T18). Where no row lies
  # within the spacing, as across key macro 2 and state macro 0 (54 um
  # without a row), the next repeater goes to the first row beyond, up to
  # sram_jump. A last stretch of up to 8 um over the spacing, where the
  # only row lies near the repeater before, is left unrepeated (in trial
  # T21 such a repeater stood 9.9 um after the one before it on key macro
  # 0). The route with fewer repeaters off a row, then fewer repeaters, is
  # taken.
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {$dbu / 2}]
  set reach [expr {$sram_spacing * $dbu}]
  set jump [expr {$::sram_jump * $dbu}]
  set tail [expr {8 * $dbu}]
  set best ""
  foreach order {x y} {
    set points {}
    set blocked 0
    set run 0
    while {$length - $run > $reach} {
      set far ""
      for {set trial [expr {$run + $reach}]} {$trial > $run + 2 * $step} {set trial [expr {$trial - $step}]} {
        if {[free_point {*}[route_point $order $x0 $y0 $dx $dy $trial]]} {
          set far $trial
          break
        }
      }
      if {$length - $run <= $reach + $tail && ($far eq "" || $far <= $run + $reach / 2)} {
        break
      }
      set beyond ""
      for {set trial [expr {$run + $reach + $step}]} {$trial <= $run + $jump && $trial < $length} {set trial [expr {$trial + $step}]} {
        if {[free_point {*}[route_point $order $x0 $y0 $dx $dy $trial]]} {
          set beyond $trial
          break
        }
      }
      if {$far ne "" && ($far > $run + $reach / 2 || $beyond eq "")} {
        set next $far
      } elseif {$beyond ne ""} {
        set next $beyond
      } else {
        set next [expr {$run + $reach}]
        incr blocked
      }
      lappend points [route_point $order $x0 $y0 $dx $dy $next]
      set run $next
    }
    set score [list [llength $points] $blocked]
    if {$best eq "" || [lindex $score 1] < [lindex $best 1]
        || ([lindex $score 1] == [lindex $best 1] && [lindex $score 0] < [lindex $best 0])} {
      set best $score
      set chosen $points
    }
  }
  set points $chosen
  if {[lindex $best 1] > 0} {
    puts "SRAM feeds: [$driver getName], [lindex $best 1] repeaters with no row within [format %.0f $::sram_jump] um"
  }

  # Repeaters from the buffer down to the SRAM
  $clock_pin disconnect
  set net [[$driver findITerm Y] getNet]
  regexp {([0-9]+)$} [$driver getName] -> number
  set index 0
  foreach point $points {
    incr index
    set repeater [odb::dbInst_create $block $master wire_sram_${number}_$index]
    $repeater setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] \
      [expr {[lindex $point 1] - [$master getHeight] / 2}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block clknet_sram_${number}_$index]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
  }
  $clock_pin connect $net
  return $index
}

# Feed an SRAM buffer from a net, placed beside the pin of it nearest to
# the SRAM; with a second argument, the two nets get one-net estimates
proc feed_sram {driver net sram_location {one_net 0}} {
  set input [$driver findITerm A]
  set previous [$input getNet]
  set nearest ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $driver} { continue }
    set location [lrange [$iterm getAvgXY] 1 2]
    set distance [expr {abs([lindex $location 0] - [lindex $sram_location 0]) \
      + abs([lindex $location 1] - [lindex $sram_location 1])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set place $location
    }
  }
  $input disconnect
  $input connect $net
  $driver setLocation {*}$place
  if {$one_net} {
    est::estimate_parasitic_net [get_nets [$previous getName]]
    est::estimate_parasitic_net [get_nets [$net getName]]
    est::estimate_parasitic_net [get_nets [[[$driver findITerm Y] getNet] getName]]
  }
}

# Largest move of a register's late arrival from its arrival without the
# SRAM buffer being placed
proc register_shift {registers unloaded} {
  set shift 0.0
  foreach pin $registers {
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $late] && abs($late) < 1e6} {
      set shift [expr {max($shift, $late - [dict get $unloaded $pin])}]
    }
  }
  return $shift
}

proc choose_sram_feeds {} {
  global block sram_lead sram_reach sram_finalists sram_shift sram_buffer_masters
  set dbu [$block getDbUnitsPerMicron]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set registers {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell_name [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match SDFH* $cell_name] && [lsearch [get_name [get_property $pin clocks]] clk] >= 0} {
      lappend registers $pin
    }
  }
  set target [expr {[late_mean $registers] - $sram_lead}]
  puts [format "SRAM feeds: top registers' late mean %.1f ps, target %.1f ps" \
    [expr {$target + $sram_lead}] $target]

  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [free_register_net $net]} { lappend nets $net }
  }

  set drivers {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_sram_* [$inst getName]]} { lappend drivers [$inst getName] }
  }
  # Every SRAM buffer is taken off the tree first and put back on its
  # chosen feed in turn, so that each feed is judged against the registers'
  # arrivals without the buffers still to come. Judged one at a time with
  # the other in place, the buffers of key macros 1 and 3 on net10411 moved
  # registers by 4.5 and 1.8 ps in trial T24, and the two together by
  # 20.9 ps.
  set feeds [dict create]
  foreach name $drivers {
    set input [[$block findInst $name] findITerm A]
    dict set feeds $name [$input getNet]
    $input disconnect
  }

  # Register arrivals with no SRAM buffer on the tree. Each feed is judged
  # by how far it and the feeds chosen before it move a register from
  # these, as check-review-sram's sram.load_shift measures. Judged against
  # the arrivals with the feeds before it in place, each feed of run R08's
  # tree kept within sram_shift, and the six together moved
  # buffer_write_data[5]_reg by 13.1 ps (state macro 0's feed alone 8.0 ps,
  # key macros 0 and 2 on the net above it 2.5 ps each).
  estimate_parasitics -placement
  set unloaded [dict create]
  foreach pin $registers {
    dict set unloaded $pin [get_property $pin arrival_max_rise]
  }

  set left {}
  set sram_pins {}
  foreach name [lsort -dictionary $drivers] {
    set driver [$block findInst $name]
    strip_sram_wire $driver
    set sram_pin [sram_pin_of $driver]
    lappend sram_pins $sram_pin
    set sram_location [lrange [[lindex [sram_chain $driver] 1] getAvgXY] 1 2]
    set original [dict get $feeds $name]
    set original_place [$driver getLocation]

    # A feed that, with the feeds chosen before it, moves a register by more
    # than sram_shift from its arrival without SRAM buffers is passed over
    # (design review K14).
    $driver swapMaster [[ord::get_db] findMaster [lindex $sram_buffer_masters 0]]
    [$driver findITerm A] connect $original
    estimate_parasitics -placement
    set before [get_property $sram_pin arrival_max_rise]

    # Nets within reach
    set reachable {}
    foreach net $nets {
      set nearest ""
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $driver} { continue }
        set location [lrange [$iterm getAvgXY] 1 2]
        set distance [expr {(abs([lindex $location 0] - [lindex $sram_location 0]) \
          + abs([lindex $location 1] - [lindex $sram_location 1])) / double($dbu)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
      }
      if {$nearest ne "" && $nearest <= $sram_reach} { lappend reachable $net }
    }

    # The one-net estimate of each
    set trials {}
    foreach net $reachable {
      feed_sram $driver $net $sram_location 1
      set late [get_property $sram_pin arrival_max_rise]
      if {[string is double -strict $late] && abs($late) < 1e6} {
        lappend trials [list [expr {abs($late - $target)}] $net $late]
      }
    }
    if {[llength $trials] == 0} { error "no net of the register tree within reach of [get_full_name $sram_pin]" }

    # The best few again with the whole estimate and the wire repeated, the
    # first feed among them
    set finalists [lrange [lsort -real -index 0 $trials] 0 [expr {$sram_finalists - 1}]]
    set names {}
    foreach trial $finalists { lappend names [[lindex $trial 1] getName] }
    if {[$original getName] ni $names} { lappend finalists [list 0 $original ""] }
    set best ""
    foreach trial $finalists {
      set net [lindex $trial 1]
      foreach master_name $sram_buffer_masters {
        strip_sram_wire $driver
        $driver swapMaster [[ord::get_db] findMaster $master_name]
        if {$net eq $original} {
          [$driver findITerm A] disconnect
          [$driver findITerm A] connect $original
          $driver setLocation {*}$original_place
        } else {
          feed_sram $driver $net $sram_location
        }
        set count [repeat_sram_wire $driver]
        estimate_parasitics -placement
        set late [get_property $sram_pin arrival_max_rise]
        set shift [register_shift $registers $unloaded]
        puts [format "SRAM feeds: %s from %s by %s, %.1f ps with %d repeaters, registers moved up to %.1f ps (one-net estimate %s)" \
          [get_full_name $sram_pin] [$net getName] $master_name $late $count $shift [lindex $trial 2]]
        set fits [expr {$shift <= $sram_shift}]
        if {$best eq "" || ($fits && !$best_fits)
            || ($fits == $best_fits && abs($late - $target) < abs($best_late - $target))} {
          set best $net
          set best_master $master_name
          set best_late $late
          set best_fits $fits
        }
      }
    }
    strip_sram_wire $driver
    $driver swapMaster [[ord::get_db] findMaster $best_master]
    if {$best eq $original} {
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $original
      $driver setLocation {*}$original_place
    } else {
      feed_sram $driver $best $sram_location
    }
    repeat_sram_wire $driver
    estimate_parasitics -placement
    puts [format "SRAM feeds: %s from %s by %s of %d nets tried, %.1f ps, was %.1f ps from %s" \
      [get_full_name $sram_pin] [$best getName] $best_master [llength $trials] $best_late \
      $before [$original getName]]
    if {$best ne $original} { lappend left [$original getName] }
  }

  # A feed left without loads takes its repeaters with it; on trial T09
  # key macros 0 and 2 left wire10288 driving nothing
  foreach name $left {
    set net [$block findNet $name]
    if {$net ne "NULL"} { remove_unloaded_branch $net }
  }

  # The tree's own repair is not run again here: in trial T19 it repeated
  # a feed net after the choice and moved key macro 2 24 ps later. The
  # buffers stand beside their feeds' pins, so the feeds grow by stubs only.
  detailed_placement
  estimate_parasitics -placement
  foreach pin $sram_pins {
    puts [format "SRAM feeds: %s at %.1f ps, slew %.1f ps, with repeaters and legalised" \
      [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
  }
  puts [format "SRAM feeds: top registers' late mean %.1f ps after them" [late_mean $registers]]
}
