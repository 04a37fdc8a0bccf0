# Trial, outside the build: this file ran as flow/alu_top/eco_touch_up_mends.tcl at commit
# 7c1f63d (make build/alu_top/5_eco.odb NUM_THREADS=12, runs/031).
# Top ECO, touch-up round: tile clock pins, late launching registers and
# delay cells far from their loads
# Sourced by eco_touch_up.tcl, after eco_clock.tcl, on the extraction of the
# round before. Every step works on what the extraction shows and reports
# what it changed.

# Tile clock pins
# A tile's timing view carries its clock-tree latency at an ideal clock pin
# (views.tcl writes it without input drivers), and the flow adds that
# latency to the pin's arrival (tile_view_latency_ps). A slow edge at the
# pin costs the tile's first clock buffer more than that: on the eleventh
# pass's final top the clock pins of g_tile[1], [3] and [2] saw 195, 121 and
# 87 ps of slew at SS, driven over up to 160 um from a delay buffer that also
# fed an SRAM gate, and the flat check put their registers 27, 20 and 17 ps
# later than the flow's sum (runs/030). So a tile pin above the slew limit
# gets a clock buffer of its own at the pin, and that buffer's input takes
# the net of the delay chain above it that brings the tile's registers
# nearest to target_ps from clk's mean at both repair corners.
proc eco_tile_latency {corner} {
  if {![dict exists $::eco_tile_latency $corner]} {
    dict set ::eco_tile_latency $corner [tile_view_latency_ps $::tile_views/alu_tile_$corner.lib]
  }
  return [dict get $::eco_tile_latency $corner]
}
set ::eco_tile_latency [dict create]
# Only the pins whose slew costs the tile most (about 27 ps at 195 ps in
# runs/030's flat check): with 40 ps a first run gave four tiles buffers
# and taps, and the round's estimate left tiles 4 and 6 about 40 ps late
set eco_tile_clock_slew 100.0
set eco_tile_clock_target -5.0
set eco_hold_cell_distance 20.0

proc eco_tile_offsets {term target_ps} {
  # The tile's register arrivals against clk's mean at each repair corner,
  # less the target, and the largest of them in magnitude
  set offsets {}
  set worst 0.0
  foreach corner $::repair_corners {
    set offset [expr {[eco_pin_arrival_ps [gr_pin_name $term] clk $corner] + [eco_tile_latency $corner]
      - [dict get $::eco_mean $corner] - $target_ps}]
    lappend offsets [format %+.1f $offset]
    set worst [expr {max($worst, abs($offset))}]
  }
  return [list $worst $offsets]
}

# A net whose pins this file connects or disconnects in the database keeps
# the parasitics that it had until the resizer changes it; such nets are
# estimated again here from their placement, and the round's source of
# parasitics is set back
proc eco_estimate_nets {nets} {
  est::set_parasitics_src placement
  foreach net $nets {
    est::estimate_parasitic_net [get_nets [string map {\\ ""} [$net getName]]]
  }
  est::set_parasitics_src detailed_routing
}

proc eco_reconnect {term net} {
  # Move a pin onto another net, both nets estimated again
  set old [$term getNet]
  $term disconnect
  $term connect $net
  eco_estimate_nets [list $old $net]
}

proc eco_tiles_worst {terms target_ps} {
  # The largest distance from the target over every tile and corner
  set worst 0.0
  foreach term $terms {
    set worst [expr {max($worst, [lindex [eco_tile_offsets $term $target_ps] 0])}]
  }
  return $worst
}

proc eco_tile_clock_buffers {slew_limit target_ps levels} {
  # The tap of each tile's buffer is chosen by the worst tile over all of
  # them, since the taps load the delay chains that other tiles hang on
  set block [ord::get_db_block]
  set ::eco_mean [dict create]
  foreach corner $::repair_corners {
    dict set ::eco_mean $corner [mean_clock_arrival_at clk $corner]
  }
  set terms {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::tile_master} {
      lappend terms [$inst findITerm clk]
    }
  }
  puts [format "eco: tile clock, worst tile %.1f ps from the target before" [eco_tiles_worst $terms $target_ps]]
  set changes 0
  foreach term $terms {
    set inst [$term getInst]
    set pin_name [gr_pin_name $term]
    set slew [get_property [get_pins $pin_name] slew_max]
    lassign [eco_tile_offsets $term $target_ps] worst_before offsets_before
    set net [$term getNet]
    set driver [eco_clock_driver $term]
    set own_buffer [expr {$driver ne "" && [string match eco_tile_clock_* [$driver getName]]
      && [llength [$net getITerms]] == 2}]
    if {!$own_buffer && $slew <= $slew_limit} {
      puts [format "eco: tile clock, %s %.1f ps of slew, registers %s ps from the target, kept" $pin_name $slew $offsets_before]
      continue
    }
    if {!$own_buffer} {
      set box [$term getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
      set name eco_tile_clock_[string map {\\ "" [ _ ] _ . _} [$inst getName]]
      insert_buffer -net [get_nets [string map {\\ ""} [$net getName]]] -load_pins [get_pins $pin_name] \
        -buffer_cell [cell_name BUFx12 $::clock_vt] -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
      set driver [eco_clock_driver $term]
      if {$driver eq "" || ![string match ${name}* [$driver getName]]} {
        error "eco: tile clock, no buffer $name at $pin_name after insert_buffer"
      }
      incr changes
    }
    # The buffer's input on each net of the chain above it, the best kept
    set input [eco_input_term $driver]
    set first_net [$input getNet]
    set best_net $first_net
    set best_worst [eco_tiles_worst $terms $target_ps]
    set candidate $first_net
    for {set level 0} {$level < $levels} {incr level} {
      set upper_driver [$candidate getFirstOutput]
      if {$upper_driver eq "NULL" || ![string match BUF* [[[$upper_driver getInst] getMaster] getName]]} {
        break
      }
      set candidate [[eco_input_term [$upper_driver getInst]] getNet]
      if {$candidate eq "NULL"} {
        break
      }
      eco_reconnect $input $candidate
      set worst [eco_tiles_worst $terms $target_ps]
      if {$worst < $best_worst - 1.0} {
        set best_net $candidate
        set best_worst $worst
      }
    }
    if {[$input getNet] ne $best_net} {
      eco_reconnect $input $best_net
    }
    if {$best_net ne $first_net} {
      incr changes
    }
    lassign [eco_tile_offsets $term $target_ps] worst offsets
    puts [format "eco: tile clock, %s %.1f ps of slew, registers %s ps from the target before, %s after (%s on %s); worst tile %.1f ps" \
      $pin_name $slew $offsets_before $offsets [$driver getName] [$best_net getName] $best_worst]
  }
  return $changes
}

# Launching registers clocked late
# On the eleventh pass u_cfg_regs.command_table, one register that selects
# between the two memories' read data for every staging bit, was clocked
# 79.5 ps after the staging registers that it feeds through a tree of
# repeaters, and all 89 setup misses at SS were its paths (runs/030). A
# register that launches setup misses and whose clock arrives more than
# min_skew_ps after the clocks that capture them moves onto a leaf net of the
# same clock and the same clock gate nearby that arrives earlier, by no more
# than its own input paths and its output hold slack allow, where that
# raises the worst slack of its output.
proc eco_gate_of_net {net} {
  # The first clock gate above the net and the port at the root of its tree
  set gate [clock_gate_above $net]
  set seen 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && $seen < 200} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list $gate ""]
    }
    set input ""
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set input $term
        break
      }
    }
    if {$input eq ""} {
      return [list $gate ""]
    }
    set net [$input getNet]
    incr seen
  }
  set root [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0 ? "" : [[lindex [$net getBTerms] 0] getName]}]
  return [list $gate $root]
}

proc eco_leaf_nets_near {term radius_um} {
  # Clock leaf nets (buffer-driven nets with register clock pins) under
  # the same gate as the pin's net, within radius of the pin, with their
  # driver
  set box [[$term getInst] getBBox]
  set gate [eco_gate_of_net [$term getNet]]
  set found {}
  foreach inst [$::block_db getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] || ![regexp {^(clkbuf_leaf_|gr_leaf_split_)} [$inst getName]]} {
      continue
    }
    set leaf_box [$inst getBBox]
    set distance [expr {(abs([$leaf_box xMin] - [$box xMin]) + abs([$leaf_box yMin] - [$box yMin])) / double($::dbu)}]
    if {$distance > $radius_um} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || $net eq [$term getNet]} {
      continue
    }
    if {[eco_gate_of_net $net] ne $gate} {
      continue
    }
    lappend found [list $net $distance]
  }
  return $found
}

proc eco_pin_slack {pin_name side} {
  set value [get_property [get_pins $pin_name] [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
  if {$value eq "" || [regexp -nocase {inf} $value]} {
    return 1e6
  }
  return $value
}

proc eco_launch_earlier {min_skew_ps radius_um hold_margin_ps max_registers} {
  set moved 0
  set seen [dict create]
  # The paths' names first: the path objects go when the netlist changes
  set candidates {}
  foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 0.0] {
    set start [get_property $path startpoint]
    # Register paths start at a register's output and end at a register's
    # input, both clocked by clk
    set end [get_property $path endpoint]
    if {[string first / [get_full_name $start]] < 0 || [string first / [get_full_name $end]] < 0
        || [llength [get_pins -quiet [file dirname [get_full_name $start]]/CLK]] == 0
        || [llength [get_pins -quiet [file dirname [get_full_name $end]]/CLK]] == 0
        || [get_full_name [get_property $path startpoint_clock]] ne "clk"
        || [get_full_name [get_property $path endpoint_clock]] ne "clk"
        || [get_property $path slack] >= 0} {
      continue
    }
    lappend candidates [list [file dirname [get_full_name $start]]/CLK [file dirname [get_full_name $end]]/CLK]
  }
  foreach entry $candidates {
    lassign $entry name end_clock_name
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {$moved >= $max_registers} {
      break
    }
    set inst_name [file dirname $name]
    set term [$::block_db findITerm $name]
    if {$term eq "NULL"} {
      set term [$::block_db findITerm [string map {[ \\[ ] \\]} $name]]
    }
    if {$term eq "NULL"} {
      error "eco: launch, no pin $name in the database"
    }
    set master [[$term getInst] getMaster]
    if {[$master isBlock] || [dict exists $::eco_port_set [string map {\\ ""} $inst_name]]} {
      continue
    }
    # Launch against capture clock arrival at the endpoint's register
    set launch [eco_pin_arrival_ps [gr_pin_name $term] clk SS]
    set capture [eco_pin_arrival_ps $end_clock_name clk SS]
    set skew [expr {$launch - $capture}]
    if {$skew < $min_skew_ps} {
      continue
    }
    # Slack of its output (setup, hold at the fast corner) and its input
    set q_pins [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == output"]
    set d_pin [get_pins -quiet $inst_name/D]
    set setup_out 1e6
    set hold_out 1e6
    foreach pin $q_pins {
      set setup_out [expr {min($setup_out, [eco_pin_slack [get_full_name $pin] max])}]
      set hold_out [expr {min($hold_out, [eco_pin_slack [get_full_name $pin] min])}]
    }
    set setup_in [expr {[llength $d_pin] ? [eco_pin_slack [get_full_name $d_pin] max] : 1e6}]
    set room [expr {min($skew, $setup_in - 10.0, $hold_out - $hold_margin_ps)}]
    if {$room < 10.0} {
      puts [format "eco: launch, %s %.1f ps after its capture, output setup %.1f ps, input setup %.1f ps, output hold %.1f ps: no room" \
        $name $skew $setup_out $setup_in $hold_out]
      continue
    }
    set old_net [$term getNet]
    set best ""
    set best_setup $setup_out
    foreach entry [eco_leaf_nets_near $term $radius_um] {
      lassign $entry net distance
      eco_reconnect $term $net
      set arrival [eco_pin_arrival_ps [gr_pin_name $term] clk SS]
      set earlier [expr {$launch - $arrival}]
      set ok [expr {$earlier > 0 && $earlier <= $room}]
      if {$ok} {
        set setup_now 1e6
        foreach pin $q_pins {
          set setup_now [expr {min($setup_now, [eco_pin_slack [get_full_name $pin] max])}]
        }
        set input_now [expr {[llength $d_pin] ? [eco_pin_slack [get_full_name $d_pin] max] : 1e6}]
        if {$setup_now > $best_setup + 1.0 && $input_now >= 5.0} {
          set best $net
          set best_setup $setup_now
        }
      }
      eco_reconnect $term $old_net
    }
    if {$best eq ""} {
      puts [format "eco: launch, %s %.1f ps after its capture, output setup %.1f ps: no earlier leaf within %.0f um" \
        $name $skew $setup_out $radius_um]
      continue
    }
    eco_reconnect $term $best
    lappend ::eco_launch_nets $old_net $best
    puts [format "eco: launch, %s %.1f ps after its capture onto %s's leaf: output setup %.1f to %.1f ps" \
      $name $skew [[[$best getFirstOutput] getInst] getName] $setup_out $best_setup]
    incr moved
  }
  return $moved
}
set ::eco_launch_nets {}

# Delay cells at their loads
# Hold repair places a delay cell at its driver, and a cell of small drive
# then carries the wire to the load: on the eleventh pass a second touch-up
# round put an HB4xp67 on 18.6 fF ahead of an SRAM's address, 325 ps once
# routed (runs/030). Each delay cell with one load farther than
# min_distance_um moves beside that load, so that the stronger driver ahead
# of it carries the wire; the legalization at the end of the round gives it
# a site. The round's last hold repair follows the moves, for the paths
# whose hold the shorter delay leaves short.
proc eco_hold_cells_at_loads {min_distance_um} {
  set moved 0
  foreach inst [$::block_db getInsts] {
    if {![string match HB* [[$inst getMaster] getName]]} {
      continue
    }
    set out [$inst findITerm Y]
    set net [$out getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach term [$net getITerms] {
      if {$term ne $out && [$term isInputSignal]} {
        lappend loads $term
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set load [lindex $loads 0]
    set box [$load getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$inst getLocation] cx cy
    set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($::dbu)}]
    if {$distance <= $min_distance_um} {
      continue
    }
    $inst setLocation $x $y
    eco_estimate_nets [list [[$inst findITerm A] getNet] $net]
    lappend ::eco_hold_moved $inst
    puts [format "eco: delay cell %s moves %.1f um to its load %s" [$inst getName] $distance [gr_pin_name $load]]
    incr moved
  }
  return $moved
}
set ::eco_hold_moved {}
