# Top ECO: settings and procedures of the main round and the touch-up round
# Both rounds source this file, each in a session of its own (eco.tcl and
# eco_touch_up.tcl).

# Setup: Vt swaps only, so that no cell moves and no wire changes (the Vt
# flavours' cells share their pin shapes; they differ in an implant layer
# of the obstructions). The hold delay cells are kept from the swaps: on
# the eighth pass's global-route database the swap turned 184 HB4xp67 into
# BUFx4 (SLVT), and hold repair then placed 229 new delay cells. With them
# kept, 15 swaps took setup from -41.7 ps to -16.3 ps at SS (OpenSTA session
# with the router left out, runs/022); the rest were inputs behind two
# HB4xp67.
# Then each delay cell on a path that still misses setup becomes the next
# smaller delay cell of its flavour (HB4xp67 to HB3xp67 and down), for as
# long as the hold slack through it stays above eco_hold_margin and its
# setup slack gains.
# Hold: delay cells where hold still misses, to eco_hold_margin on the
# extracted parasitics, at most eco_hold_buffer_percent of the instances.
# With the 10 ps margin of the earlier stages the same session found 961
# endpoints to mend, with 2 ps 247.
# A delay cell goes only on a path with this much setup slack beyond its
# own delay: at no margin, in the same session, a delay cell of 245 ps (an
# inverter's 226 ps slew at its input) behind command_address[0] took its
# path into an SRAM's address from +0.1 ps to -32.5 ps once the changed nets
# were routed globally again.
set eco_hold_margin 5
set eco_hold_setup_margin 30
set eco_hold_buffer_percent 0.5
set eco_hold_cell_steps {HB4xp67 HB3xp67 HB2xp67 HB1xp67}

# The route stage's global-route reserves (setup.tcl, then M3, M5 and M7 as
# flow/alu_top/route.tcl sets them), so that the changed nets' guides are
# made as the others' were
proc eco_route_reserves {} {
  foreach {layer adjustment} $::route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  foreach {layer adjustment} {M3 0.1 M5 0.0 M7 0.0} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc file_text {path} {
  set channel [open $path]
  set text [string trim [read $channel]]
  close $channel
  return $text
}

# The key of the main round's database: the hash of the inputs of the
# stage other than the touch-up round (flow/common/stamp.tcl, eco_main),
# and the thread count, on which the router's result depends
proc eco_main_key {} {
  exec tclsh flow/common/stamp.tcl eco_main $::build_dir/stamps/eco_main
  return "[file_text $::build_dir/stamps/eco_main] threads $::threads"
}

# The key of the main round's repairs (its database ahead of the detailed
# route): the same without the route's sessions (eco_route.tcl,
# eco_report.tcl)
proc eco_main_repair_key {} {
  exec tclsh flow/common/stamp.tcl eco_main_repair $::build_dir/stamps/eco_main_repair
  return "[file_text $::build_dir/stamps/eco_main_repair] threads $::threads"
}

proc base_master {name} {
  regsub {_ASAP7_75t_(SL|L|R)$} $name {} name
  return $name
}

# Smaller delay cells where setup still misses
proc smaller_hold_cell {master} {
  if {![regexp {^(HB[0-9]xp67)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} {
    return ""
  }
  set index [lsearch -exact $::eco_hold_cell_steps $base]
  if {$index < 0 || $index + 1 >= [llength $::eco_hold_cell_steps]} {
    return ""
  }
  return [lindex $::eco_hold_cell_steps [expr {$index + 1}]]_ASAP7_75t_$vt
}
proc shrink_hold_cells {} {
  # Each delay cell on a setup miss, one size smaller while hold keeps the
  # margin and setup gains, for up to three rounds; returns the count
  set total 0
  for {set round 0} {$round < 3} {incr round} {
    set changed 0
    foreach cell [get_cells -filter "ref_name =~ HB*"] {
      set name [get_full_name $cell]
      set out [get_pins $name/Y]
      set setup [get_property $out slack_max]
      if {$setup eq "" || $setup >= 0} {
        continue
      }
      set master [get_property $cell ref_name]
      set smaller [smaller_hold_cell $master]
      if {$smaller eq ""} {
        continue
      }
      replace_cell $cell $smaller
      set hold_after [get_property $out slack_min]
      set setup_after [get_property $out slack_max]
      if {$hold_after eq "" || $hold_after < $::eco_hold_margin || $setup_after <= $setup} {
        replace_cell $cell $master
      } else {
        incr changed
      }
    }
    incr total $changed
    if {$changed == 0} {
      break
    }
  }
  return $total
}

# Legalize, route the changed nets again, fill, write and extract
# The same steps close the touch-up round below, so they are procedures.
proc eco_snapshot {} {
  # Each cell's master, place and orientation
  set snapshot [dict create]
  foreach inst [$::block_db getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

proc eco_legalize {before unlocked} {
  # Legalize the new cells with every cell that kept its master's footprint
  # and its place locked
  set locked {}
  foreach inst [$::block_db getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" && $inst ni $unlocked} {
      lassign [dict get $before $name] master
      if {[base_master $master] eq [base_master [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

proc eco_route_prepare {before reroute tag stem} {
  # Mark for routing again the nets of every new cell, every cell that
  # moved and every cell whose master changed other than in its Vt
  # flavour, and those in reroute; end the incremental global route, take
  # out those nets' wires and write the database as build/STEM_grt.odb for
  # the detailed route (eco_route.tcl); returns the counts of swaps,
  # changed cells and nets
  set changed_cells 0
  set swapped_cells 0
  foreach inst [$::block_db getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] old_master x y orient
      if {$old_master eq $master && [list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
        continue
      }
      if {[base_master $old_master] eq [base_master $master] && [list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr swapped_cells
        continue
      }
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] $net
      }
    }
  }
  puts "eco: $tag: $swapped_cells Vt swaps, $changed_cells cells new, moved or resized, [dict size $reroute] nets to route again"
  # The route stage allows congestion and reports it (route.tcl); so does this
  global_route -end_incremental -allow_congestion -congestion_report_file $::reports/5_eco_congestion_$tag.rpt
  # The router keeps the wires of the other nets
  set unguided 0
  dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unguided
    }
  }
  if {$unguided > 0} {
    error "eco: $tag: $unguided of the nets to route again have no global route in the database"
  }
  write_db $::build_dir/${stem}_grt.odb.part
  file rename -force $::build_dir/${stem}_grt.odb.part $::build_dir/${stem}_grt.odb
  puts "eco: $tag: wrote $::build_dir/${stem}_grt.odb for the detailed route"
  return [list $swapped_cells $changed_cells [dict size $reroute]]
}

proc eco_fill_write_extract {stem} {
  # Antenna check, fill, database and parasitics extracted afresh, read at
  # each corner; the database and the SPEF (build folder, file name stem)
  # are written under temporary names and renamed together, so that they
  # always belong to each other
  set antenna_violations [check_antennas -report_file $::reports/${stem}_antennas.txt]
  set fill_masters {}
  foreach vt $::vt_flavours {
    foreach base $::fill_cells {
      lappend fill_masters [cell_name $base $vt]
    }
  }
  filler_placement $fill_masters
  check_placement -verbose
  global_connect
  write_db $::build_dir/$stem.odb.part
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/$stem.spef.part
  file rename -force $::build_dir/$stem.odb.part $::build_dir/$stem.odb
  file rename -force $::build_dir/$stem.spef.part $::build_dir/$stem.spef
  puts "eco: wrote $::build_dir/$stem.odb and $stem.spef"
  return $antenna_violations
}

proc eco_copy_result {from to} {
  # A round's database and parasitics (build folder, file name stems) as
  # another's
  foreach ext {odb spef} {
    file copy -force $::build_dir/$from.$ext $::build_dir/$to.$ext.part
  }
  foreach ext {odb spef} {
    file rename -force $::build_dir/$to.$ext.part $::build_dir/$to.$ext
  }
}

proc eco_misses {} {
  # Worst setup and hold slack over the repair corners (ps) and the count of
  # slew and capacitance misses
  set setup 1e9
  set hold 1e9
  foreach corner $::repair_corners {
    set scene [sta::find_scene $corner]
    set setup [expr {min($setup, [sta::time_sta_ui [sta::worst_slack_scene $scene max]])}]
    set hold [expr {min($hold, [sta::time_sta_ui [sta::worst_slack_scene $scene min]])}]
  }
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set electrical [regexp -all -line {\(VIOLATED\)} $text]
  return [list $setup $hold $electrical]
}
