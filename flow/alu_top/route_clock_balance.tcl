# Top: clock branches and tiles balanced again at global route
# Sourced by the route stage (route.tcl), after the procedures that the
# clock-tree stage shares (clock_balance.tcl)

# Balance the branches and the tiles on global-route parasitics
# The tree is built and first balanced on a wire estimate (clock.tcl). Here
# each branch of clk is measured again at the slow corner on the first
# global route: the registers below each clock gate, the free-running
# registers below the builder's register tree (net clk_regs), and each
# tile's registers (its clock pin's arrival plus its view's clock-tree
# path), against the mean of all of clk's registers; and axi_clk's registers
# against the same mean. A late branch's head moves up the chain of
# one-sink buffers above it to the level whose measured delay best matches
# its offset (a clock gate on a shared driver moves to the driver's input
# net, if that leaves less than half the offset either way); an early branch
# gets delay buffers ahead of its head, one for each step of delay. The
# changed nets are routed again incrementally and the branches measured
# again, for a few rounds.
set gr_delay_step_ps 24.0
set gr_tile_delay_step_ps 50.0

proc gr_register_groups {arrivals} {
  # Dict of group name and list of offsets in ps from the mean: each clock
  # gate, and "free" for the registers without a gate. The tiles are left
  # out: they are measured at their clock pins.
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set groups [dict create]
  set gate_of_net [dict create]
  dict for {pin_name arrival} $arrivals {
    set iterm [$::block_db findITerm [string map {\\ ""} $pin_name]]
    if {$iterm eq "NULL"} {
      set iterm [$::block_db findITerm [string map {[ \\[ ] \\]} [string map {\\ ""} $pin_name]]]
    }
    if {$iterm eq "NULL"} {
      error "clock: no pin $pin_name in the database"
    }
    if {[[[$iterm getInst] getMaster] getName] eq $::tile_master} {
      continue
    }
    set net [$iterm getNet]
    if {![dict exists $gate_of_net [$net getId]]} {
      set gate [clock_gate_above $net]
      dict set gate_of_net [$net getId] [expr {$gate eq "" ? "free" : $gate}]
    }
    dict lappend groups [dict get $gate_of_net [$net getId]] [expr {($arrival - $mean) * 1e12}]
  }
  return [list [expr {$mean * 1e12}] $groups]
}

proc gr_chain_levels {iterm clock} {
  # Levels of one-sink buffers above a clock input pin: list of {buffer
  # count, delay in ps that passing them saves}. Passing k buffers connects
  # the pin to the net of the buffer above them, whose wire to the pin stays,
  # so the saving is counted from the input of the k-th buffer up to the
  # output of the first, not to the pin.
  set levels {}
  set net [$iterm getNet]
  set first_output ""
  for {set k 1} {$k <= 40} {incr k} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2 ||
        ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    if {$first_output eq ""} {
      set first_output [pin_clock_arrival_ps [gr_pin_name $driver] $clock SS]
    }
    set input [[$driver getInst] findITerm A]
    lappend levels [list $k [expr {$first_output - [pin_clock_arrival_ps [gr_pin_name $input] $clock SS]}]]
    set net [$input getNet]
  }
  return $levels
}

proc gr_pin_name {iterm} {
  return "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc gr_move_up {iterm count} {
  # Connect the pin above count one-sink buffers, and remove them
  for {set k 0} {$k < $count} {incr k} {
    set net [$iterm getNet]
    set buffer [[$net getFirstOutput] getInst]
    set upper [[$buffer findITerm A] getNet]
    $iterm disconnect
    $iterm connect $upper
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

proc gr_move_to_leaf_input {iterm clock} {
  # A head on a shared driver: the driver's cell delay, which moving the pin
  # onto the driver's input net saves, and that net
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  set input [[$driver getInst] findITerm A]
  return [list [expr {[pin_clock_arrival_ps [gr_pin_name $driver] $clock SS] - [pin_clock_arrival_ps [gr_pin_name $input] $clock SS]}] [$input getNet]]
}

proc gr_delay {iterm count tag} {
  # Count delay buffers in series ahead of the pin, beside it: beside the
  # pin's cell, or outside a block's edge for a block's pin
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  if {[[$inst getMaster] isBlock]} {
    set inst_box [$inst getBBox]
    set y [expr {[$inst getOrient] eq "R0" ? [$inst_box yMin] / double($::dbu) - 1.5 : [$inst_box yMax] / double($::dbu) + 1.5}]
  }
  for {set k 0} {$k < $count} {incr k} {
    set net [$iterm getNet]
    insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins [gr_pin_name $iterm]] \
      -buffer_cell $::gr_delay_buffer -location [list $x $y] \
      -buffer_name gr_clock_delay_${tag}_$k -net_name gr_clock_delay_net_${tag}_$k
    estimate_parasitics -placement
  }
}

proc gr_plan {iterm offset clock window} {
  # One branch's move for its offset (ps), from the present timing: a list
  # of the kind (up, leaf, delay or stay), its count and the offset expected
  # after it; empty within the window
  if {abs($offset) <= $window} {
    return ""
  }
  if {$offset > 0} {
    set best 0
    set best_left $offset
    foreach level [gr_chain_levels $iterm $clock] {
      lassign $level count delay
      if {abs($offset - $delay) < abs($best_left)} {
        set best $count
        set best_left [expr {$offset - $delay}]
      }
    }
    # Only a move that halves the offset: passing a repeater on a long wire
    # left tile 3 later than before on a test of the seventh pass's global
    # route (+33.3 to +40.7 ps, -18.2 ps expected)
    if {$best > 0 && abs($best_left) < 0.5 * $offset} {
      return [list up $best $best_left]
    }
    # Only a clock gate moves onto a shared driver's input net. A tile so
    # moved, on a test database of the sixth pass, went from +52.9 to
    # +76.6 ps (the upper net's wire to its pin is long) and made the
    # branches on that net later too.
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set leaf [gr_move_to_leaf_input $iterm $clock]
      if {$leaf ne "" && [lindex $leaf 0] < 1.5 * $offset} {
        return [list leaf 1 [expr {$offset - [lindex $leaf 0]}]]
      }
      # A gate that is the only sink of the gate above it moves with that
      # gate: the seventh pass's output bank gate hung alone on a copy of
      # the spine gate and stayed 56.6 ps late
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [llength [$net getITerms]] == 2 &&
          [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set parent_plan [gr_plan [[$driver getInst] findITerm CLK] $offset $clock $window]
        if {[lindex $parent_plan 0] in {up leaf}} {
          return [list parent_[lindex $parent_plan 0] [lindex $parent_plan 1] [lindex $parent_plan 2]]
        }
      }
    }
    return [list stay 0 $offset]
  }
  # A delay buffer ahead of a tile's clock pin drives the tile's pin wire
  # and takes about twice a gate's step: on the seventh pass's global route
  # one buffer moved tiles 2, 5 and 6 by 51.9, 64.2 and 31.6 ps
  set step [expr {[[[$iterm getInst] getMaster] getName] eq $::tile_master ? $::gr_tile_delay_step_ps : $::gr_delay_step_ps}]
  # A delay buffer only for at least 0.65 of a step: on that test, one
  # buffer of an expected 24 ps moved the SRAM gates from -14.3 and -15.0 ps
  # to +15.8 and +13.9 ps
  set count [expr {int(floor(-$offset / $step + 0.35))}]
  if {$count == 0} {
    return ""
  }
  return [list delay $count [expr {$offset + $count * $step}]]
}

proc gr_apply {iterm plan clock tag} {
  lassign $plan kind count expected
  switch $kind {
    up {
      gr_move_up $iterm $count
      estimate_parasitics -placement
      return [format "up %d buffers (%+.1f ps expected)" $count $expected]
    }
    leaf {
      set leaf [[[$iterm getNet] getFirstOutput] getInst]
      set upper [[$leaf findITerm A] getNet]
      $iterm disconnect
      $iterm connect $upper
      estimate_parasitics -placement
      return [format "onto its leaf's input net (%+.1f ps expected)" $expected]
    }
    delay {
      gr_delay $iterm $count $tag
      return [format "%d delay buffers (%+.1f ps expected)" $count $expected]
    }
    parent_up - parent_leaf {
      set parent [[[$iterm getNet] getFirstOutput] getInst]
      set did [gr_apply [$parent findITerm CLK] [list [string range $kind 7 end] $count $expected] $clock $tag]
      return "its parent gate [$parent getName] moves: $did"
    }
    stay {
      return "stays late: no move brings it nearer"
    }
  }
  return ""
}

proc gr_split_slow_leaves {threshold_ps rounds} {
  # Split every clock net driven by a buffer whose slowest register clock
  # pin's slew at the slow corner exceeds the threshold: the sinks beyond
  # the median of the longer side of their box move to a copy of the
  # driver at their centroid, fed from the driver's input net. Sign-off
  # holds clock-pin slew to 60 ps at the typical corner; on the seventh
  # pass's global route 17 clock nets exceeded 75 ps at the slow corner, the
  # worst a leaf of 19 sinks around an SRAM at 519 ps (98.9 fF), against
  # none in the placement estimate on M5.
  set block $::block_db
  set split 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -global_routing
    sta::worst_slack_cmd max
    set worst [dict create]
    foreach pin [sta::all_registers -clock_pins] {
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $threshold_ps} {
        continue
      }
      set iterm [$block findITerm [string map {\\ ""} [get_full_name $pin]]]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {[ \\[ ] \\]} [string map {\\ ""} [get_full_name $pin]]]]
      }
      if {$iterm eq "NULL"} {
        error "clock: no pin [get_full_name $pin] in the database"
      }
      set net [$iterm getNet]
      if {![dict exists $worst [$net getId]] || $slew > [lindex [dict get $worst [$net getId]] 0]} {
        dict set worst [$net getId] [list $slew $net]
      }
    }
    if {[dict size $worst] == 0} {
      break
    }
    global_route -start_incremental
    dict for {id entry} $worst {
      lassign $entry slew net
      set driver [$net getFirstOutput]
      set sinks {}
      foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
          lappend sinks $term
        }
      }
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        puts [format "clock: global route, %s at %.1f ps of slew, not driven by a buffer, not split" [$net getName] $slew]
        continue
      }
      if {[llength $sinks] < 2} {
        # One sink at the end of a long wire: a buffer halfway
        set from [[$driver getInst] getBBox]
        set to [[lindex $sinks 0] getBBox]
        set x [expr {([$from xMin] + [$from xMax] + [$to xMin] + [$to xMax]) / 4.0 / $::dbu}]
        set y [expr {([$from yMin] + [$from yMax] + [$to yMin] + [$to yMax]) / 4.0 / $::dbu}]
        insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins [gr_pin_name [lindex $sinks 0]]] \
          -buffer_cell [cell_name BUFx8 $::clock_vt] -location [list $x $y] \
          -buffer_name gr_leaf_split_$split -net_name gr_leaf_split_net_$split
        estimate_parasitics -placement
        puts [format "clock: global route, %s at %.1f ps of slew, one sink: gr_leaf_split_%d halfway" [$net getName] $slew $split]
        incr split
        continue
      }
      # Sort the sinks along the longer side of their box
      set xs {}
      set ys {}
      foreach term $sinks {
        set box [$term getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set keyed {}
      foreach term $sinks x $xs y $ys {
        lappend keyed [list [expr {$wide ? $x : $y}] $term $x $y]
      }
      set keyed [lsort -integer -index 0 $keyed]
      set half [expr {[llength $keyed] / 2}]
      set moved [lrange $keyed $half end]
      set cx 0
      set cy 0
      foreach item $moved {
        incr cx [lindex $item 2]
        incr cy [lindex $item 3]
      }
      set cx [expr {$cx / [llength $moved]}]
      set cy [expr {$cy / [llength $moved]}]
      set leaf [$driver getInst]
      set copy [odb::dbInst_create $block [$leaf getMaster] gr_leaf_split_$split]
      set copy_net [odb::dbNet_create $block gr_leaf_split_net_$split]
      $copy_net setSigType [$net getSigType]
      [$copy findITerm A] connect [[$leaf findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      foreach item $moved {
        set term [lindex $item 1]
        $term disconnect
        $term connect $copy_net
      }
      $copy setLocation $cx $cy
      $copy setPlacementStatus PLACED
      # Estimate again before the next change: insert_buffer stops on stale
      # parasitics (EST-0104)
      estimate_parasitics -placement
      puts [format "clock: global route, %s at %.1f ps of slew: %d of its %d sinks moved to gr_leaf_split_%d" \
        [$net getName] $slew [llength $moved] [llength $sinks] $split]
      incr split
    }
    estimate_parasitics -placement
    detailed_placement {*}$::legalize_options
    global_route -end_incremental
  }
  return $split
}

proc gr_tiles_below {net} {
  # The tiles that a clock net reaches through buffers, or "" if it also
  # reaches anything else
  set tiles {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {$master eq $::tile_master} {
        lappend tiles [$inst getName]
      } elseif {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        return ""
      }
    }
  }
  return $tiles
}

proc gr_shared_tile_moves {heads plans window} {
  # For each tile that stays late because its driver has other sinks: if
  # every sink below that driver's input net, through buffers, is a tile
  # that is late too, plan a move up the chain above the driver for the
  # least late of them, and let the others wait for it. Two levels up at
  # most.
  set offsets [dict create]
  foreach entry $heads plan $plans {
    dict set offsets [lindex $entry 0] [list [lindex $entry 2] [lindex $plan 0]]
  }
  set new_heads $heads
  set new_plans $plans
  set taken [dict create]
  foreach entry $heads plan $plans {
    lassign $entry name head offset count clock
    if {[lindex $plan 0] ne "stay" || ![dict exists $offsets $name] ||
        [[[$head getInst] getMaster] getName] ne $::tile_master || [dict exists $taken $name]} {
      continue
    }
    set pin $head
    for {set level 0} {$level < 2} {incr level} {
      set driver [[$pin getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set pin [[$driver getInst] findITerm A]
      set tiles [gr_tiles_below [$pin getNet]]
      if {$tiles eq ""} {
        break
      }
      set least ""
      foreach tile $tiles {
        set key [expr {[dict exists $offsets $tile] ? $tile : [string map {\\ ""} $tile]}]
        if {![dict exists $offsets $key]} {
          set least ""
          break
        }
        lassign [dict get $offsets $key] tile_offset tile_plan
        if {$tile_plan ne "stay" || $tile_offset <= $window} {
          set least ""
          break
        }
        if {$least eq "" || $tile_offset < $least} {
          set least $tile_offset
        }
      }
      if {$least eq ""} {
        break
      }
      set plan [gr_plan $pin $least $clock $window]
      if {[lindex $plan 0] eq "up"} {
        foreach tile $tiles {
          dict set taken $tile 1
        }
        lappend new_heads [list "[join $tiles {, }] (shared driver [[$driver getInst] getName])" $pin $least [llength $tiles] $clock]
        lappend new_plans $plan
        break
      }
    }
  }
  return [list $new_heads $new_plans]
}

proc balance_at_global_route {rounds window} {
  set ::block_db [ord::get_db_block]
  set ::dbu [$::block_db getDbUnitsPerMicron]
  set ::gr_delay_buffer [cell_name BUFx4 $::clock_vt]
  set tile_latency [tile_view_latency_ps $::tile_views/alu_tile_SS.lib]
  for {set round 0} {$round <= $rounds} {incr round} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    lassign [gr_register_groups [register_clock_arrivals clk SS]] mean groups
    # Heads and offsets of every branch
    set heads {}
    dict for {group offsets} $groups {
      set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
      if {$group eq "free"} {
        set regs_net [$::block_db findNet clk_regs]
        if {$regs_net eq "NULL"} {
          puts [format "clock: global route, round %d, %d free-running registers at %+.1f ps, no register tree clk_regs to move" \
            $round [llength $offsets] $offset]
          continue
        }
        set head [[[$regs_net getFirstOutput] getInst] findITerm A]
      } else {
        set head [[$::block_db findInst $group] findITerm CLK]
      }
      lappend heads [list $group $head $offset [llength $offsets] clk]
    }
    foreach inst [$::block_db getInsts] {
      if {[[$inst getMaster] getName] eq $::tile_master} {
        set pin [$inst findITerm clk]
        set offset [expr {[pin_clock_arrival_ps [gr_pin_name $pin] clk SS] + $tile_latency - $mean}]
        lappend heads [list [$inst getName] $pin $offset 1 clk]
      }
    }
    set axi_values [dict values [register_clock_arrivals axi_clk SS]]
    if {[llength $axi_values]} {
      set axi_offset [expr {[tcl::mathop::+ {*}$axi_values] / [llength $axi_values] * 1e12 - $mean}]
      # The first sink below the port's chain of one-sink delay buffers
      set net [[$::block_db findBTerm axi_clk] getNet]
      set head ""
      for {set k 0} {$k < 200} {incr k} {
        set sinks {}
        foreach term [$net getITerms] {
          if {[$term isInputSignal]} {
            lappend sinks $term
          }
        }
        if {[llength $sinks] != 1} {
          break
        }
        set head [lindex $sinks 0]
        set inst [$head getInst]
        if {![string match axi_clk_delay* [$inst getName]]} {
          break
        }
        set net [[$inst findITerm Y] getNet]
      }
      if {$head ne ""} {
        lappend heads [list axi_clk $head $axi_offset [llength $axi_values] axi_clk]
      }
    }
    # Plan every move on this round's timing, then make them
    set plans {}
    foreach entry $heads {
      lassign $entry name head offset count clock
      lappend plans [expr {$round < $rounds ? [gr_plan $head $offset $clock $window] : ""}]
    }
    # Late tiles that share a driver move up together, by the least late
    # one's offset
    if {$round < $rounds} {
      lassign [gr_shared_tile_moves $heads $plans $window] heads plans
    }
    set moves 0
    if {$round < $rounds} {
      global_route -start_incremental
    }
    foreach entry $heads plan $plans {
      lassign $entry name head offset count clock
      set did ""
      if {$plan ne ""} {
        set did [gr_apply $head $plan $clock ${round}_[incr ::gr_tag]]
        if {[lindex $plan 0] ne "stay"} {
          incr moves
        }
      }
      puts [format "clock: global route, round %d, %s (%d registers) at %+.1f ps from clk's mean of %.1f ps at SS%s" \
        $round $name $count $offset $mean [expr {$did eq "" ? "" : "; $did"}]]
    }
    if {$round == $rounds} {
      break
    }
    detailed_placement {*}$::legalize_options
    global_route -end_incremental
    if {$moves == 0} {
      break
    }
  }
}
set gr_tag 0
