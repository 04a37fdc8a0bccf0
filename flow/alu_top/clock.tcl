# Top clock trees

# Estimate clock wires on M5 (19 ohm/um) rather than with the platform's
# clock-wire figures (51 ohm/um), which the stage has read from setRC.tcl.
# The global router puts the top's clock wires on M4 to M7, at 12 to
# 20 ohm/um. The sixth pass built and balanced its tree on the platform's
# figures: on its global route, with global-route parasitics, clk's mean
# arrival came 94 ps below that estimate's and the port window grew from
# 72.6 ps to 198.5 ps, the free-running branch 97 ps late behind the 20
# delay buffers that the builder had put ahead of it (runs/020). The fourth
# pass, built on M5, had a port window of 82.6 ps at global route
# (runs/017). On the tile's routed database global-route parasitics gave
# the registers' extracted clock arrivals to 0.5 ps on average (standard
# deviation 1.3 ps), so the route stage balances the branches and the tiles
# again on them (clock_balance.tcl).
set_wire_rc -clock -layer $clock_wire_layer
source flow/alu_top/clock_balance.tcl

# Let the tree builder take the SRAMs as register sinks. As blocks they would
# go on its macro tree with the tiles, whose insertion delay it balances, and
# be clocked up to 150 ps before the registers beside them. Their masters
# are blocks again once the tree is built.
set sram [[ord::get_db] findMaster $sram_master]
$sram setType CORE

# Build both trees from their ports, with the levels below the clock gates
# kept alike
clock_tree_synthesis \
  -root_buf [cell_name $clock_root_buffer $clock_vt] \
  -buf_list [lmap base $clock_buffers {cell_name $base $clock_vt}] \
  -sink_clustering_enable \
  -balance_levels \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets

$sram setType BLOCK

# The SRAMs stay on the leaves that the tree builder gives them. Moved one
# level up their branches (the fifth pass), so that they were clocked ahead
# of the registers that feed them, they hung on nets that also drive other
# buffers: with the platform's clock-wire figures one such net carried
# 114.4 fF, and its SRAM's clock pin saw a slew of 468 ps and 188.6 ps of
# wire delay, 197 ps late rather than early, which left a hold miss of
# 80.9 ps at its address that hold repair could not mend and its mismatch
# registers 132.7 ps after the mean (this pass's first clock-tree database).
# Their inputs' 50 ps of hold is left to hold repair.

# Balance the gated branches' port registers to the mean arrival
# The tree builder balances the branches under the clock gates against the
# free branches only coarsely: on the fifth pass's tree, with the platform's
# clock-wire figures, the input bank (u_in_gate) arrived 57.5 ps before the
# mean and the output bank (u_out_gate) 76.9 ps after it at the slow corner,
# against a port window of 41.7 ps (runs/019). For each clock gate below
# which port registers lie, their mean arrival is compared with the mean of
# all of clk's registers, in rounds: a late gate's clock pin moves up to the
# net that drives its one-sink buffer or its leaf buffer, an early gate gets
# one more delay buffer ahead of its clock pin. A gate stops when its
# registers lie within the window, or when a step would overshoot it. A
# step moves a branch by 25 to 40 ps at the slow corner, so the window is
# 20 ps: at 10 ps, the first clock-tree database of this pass took the
# output bank from -15.6 to +22.2 ps and the ir bank from +12.1 to -15.4 ps.
set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]
set bank_window_ps 20.0
set bank_delay_buffer [cell_name BUFx4 $clock_vt]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set port_register_names [port_registers]
proc gate_offsets_ps {} {
  # Mean offset from clk's mean arrival of each gate's port registers
  set arrivals [register_clock_arrivals clk SS]
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set sums [dict create]
  set gate_of_net [dict create]
  foreach name $::port_register_names {
    set pin_name "$name/CLK"
    if {![dict exists $arrivals $pin_name]} {
      continue
    }
    set inst [$::block_db findInst $name]
    if {$inst eq "NULL"} {
      set inst [$::block_db findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "clock: no instance for port register $name"
    }
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $gate_of_net [$net getId]]} {
      dict set gate_of_net [$net getId] [clock_gate_above $net]
    }
    set gate [dict get $gate_of_net [$net getId]]
    if {$gate eq ""} {
      continue
    }
    dict lappend sums $gate [expr {([dict get $arrivals $pin_name] - $mean) * 1e12}]
  }
  set offsets [dict create]
  dict for {gate list} $sums {
    dict set offsets $gate [list [expr {[tcl::mathop::+ {*}$list] / [llength $list]}] [llength $list]]
  }
  return $offsets
}
proc delay_gate {gate_name count} {
  set gate [$::block_db findInst $gate_name]
  set box [$gate getBBox]
  set pin_name "$gate_name/CLK"
  insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $::bank_delay_buffer \
    -location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu) + 0.27 * ($count + 1)}]] \
    -buffer_name gate_delay_${count}_[$gate getId] -net_name gate_delay_net_${count}_[$gate getId]
  estimate_parasitics -placement
}
proc raise_gate {gate_name} {
  # Connect the gate's clock pin to the input net of the buffer that drives
  # it; a buffer left without a sink goes. The parasitics are estimated again
  # after each change, since the next change fails on stale ones (EST-0104).
  set pin [[$::block_db findInst $gate_name] findITerm CLK]
  set net [$pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set buffer [$driver getInst]
  set upper [[$buffer findITerm A] getNet]
  $pin disconnect
  $pin connect $upper
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  estimate_parasitics -placement
  return 1
}
set gate_start [gate_offsets_ps]
set gate_steps [dict create]
set gate_done [dict create]
for {set round 0} {$round < 16} {incr round} {
  set offsets [expr {$round == 0 ? $gate_start : [gate_offsets_ps]}]
  set changed 0
  set raised_parents {}
  dict for {gate entry} $offsets {
    set offset [lindex $entry 0]
    if {[dict exists $gate_done $gate] || abs($offset) <= $bank_window_ps} {
      continue
    }
    set steps [expr {[dict exists $gate_steps $gate] ? [dict get $gate_steps $gate] : {}}]
    if {$offset > 0} {
      if {"delay" in $steps} {
        dict set gate_done $gate 1
        continue
      }
      if {![raise_gate $gate]} {
        # The gate hangs on the gate above it: raise that one, once a round,
        # and its other branches get delay buffers in later rounds
        set parent [clock_gate_above [[[$block_db findInst $gate] findITerm CLK] getNet]]
        if {$parent eq "" || $parent in $raised_parents || ![raise_gate $parent]} {
          dict set gate_done $gate 1
          continue
        }
        lappend raised_parents $parent
        dict lappend gate_steps $parent raise
        puts "clock: round $round, $gate late by [format %.1f $offset] ps; its parent gate $parent moves up"
        incr changed
        continue
      }
      dict lappend gate_steps $gate raise
    } else {
      if {"raise" in $steps && $offset > -2 * $bank_window_ps} {
        dict set gate_done $gate 1
        continue
      }
      delay_gate $gate [llength $steps]
      dict lappend gate_steps $gate delay
    }
    incr changed
  }
  if {$changed == 0} {
    break
  }
}
set offsets [gate_offsets_ps]
dict for {gate entry} $offsets {
  set steps [expr {[dict exists $gate_steps $gate] ? [dict get $gate_steps $gate] : {}}]
  puts [format "clock: gate %s, %d port registers at %+.1f ps from the mean at SS, %+.1f ps before balancing; %d moves up, %d delay buffers" \
    $gate [lindex $entry 1] [lindex $entry 0] [lindex [dict get $gate_start $gate] 0] \
    [llength [lsearch -all $steps raise]] [llength [lsearch -all $steps delay]]]
}
dict for {gate steps} $gate_steps {
  if {![dict exists $offsets $gate]} {
    puts "clock: gate $gate, no port registers of its own, moved up [llength [lsearch -all $steps raise]] times"
  }
}

# Delay the AXI clock's tree to the core clock's insertion delay. The two
# clocks come from one divider at the chip's clock root and are timed as
# related, so their registers must be clocked together. Buffers go in one
# chain behind the pin until the mean arrivals at the slow corner meet.
set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]
set axi_delay_buffer BUFx4
set axi_balance_ps 10.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_mean [mean_clock_arrival_ps clk]
set axi_mean [mean_clock_arrival_ps axi_clk]
set delay_buffer [cell_name $axi_delay_buffer $clock_vt]
proc add_axi_delay {count} {
  set root [[$::block_db findBTerm axi_clk] getNet]
  set box [[$::block_db findBTerm axi_clk] getBBox]
  insert_buffer -net [get_nets [$root getName]] -buffer_cell $::delay_buffer \
    -location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu) + 3.0 + $count * 0.27}]] \
    -buffer_name axi_clk_delay_$count
  estimate_parasitics -placement
}

# Take the second buffer's delay as the step, because the first also
# unloads the pin's driver. Place three quarters of the chain at once, then
# add one buffer at a time.
set count 0
add_axi_delay $count
incr count
set first_mean [mean_clock_arrival_ps axi_clk]
add_axi_delay $count
incr count
set axi_mean [mean_clock_arrival_ps axi_clk]
set step [expr {max($axi_mean - $first_mean, 1.0)}]
set bulk [expr {int(0.75 * ($core_mean - $axi_mean) / $step)}]
for {set i 0} {$i < $bulk} {incr i} {
  add_axi_delay $count
  incr count
}
set axi_mean [mean_clock_arrival_ps axi_clk]
while {$core_mean - $axi_mean > $axi_balance_ps && $count < 80} {
  add_axi_delay $count
  incr count
  set axi_mean [mean_clock_arrival_ps axi_clk]
}
puts [format "clock: %d buffers ahead of the axi_clk tree, mean arrival %.1f ps against clk's %.1f ps at SS" $count $axi_mean $core_mean]
if {$core_mean - $axi_mean > $axi_balance_ps} {
  error "clock: the axi_clk tree could not be delayed to clk's insertion delay"
}

# Put the spine gate's enable register beside the gate, on a free-running
# leaf of clk that arrives near the mean. The gate sits near the root (about
# 230 ps at the slow corner) above a subtree that reaches the mean, so its
# enable must arrive about 230 ps after the mean edge, less the gate's setup
# of 90 to 190 ps. The register's own input comes from the hdr_in_valid port,
# so it is a port register and must be clocked within the port window of the
# mean. A leaf of the register tree chosen by the tree builder lay anywhere
# from 530 to 850 ps (runs/012), and the input gate's net, tried first,
# clocked it 157 ps before the mean, which broke the port window and left a
# hold miss of 137 ps on its scan successor. The leaf taken here is the one
# nearest the gate among the ungated leaves whose registers arrive from
# 20 ps before to 25 ps after the mean (on the first clock-tree database of
# this change none of the 393 ungated registers of clk lay below the mean
# but the register itself, and 22 lay up to 25 ps after it); the register
# then moves beside that leaf's driver.
set enable_registers {}
foreach inst [$block_db getInsts] {
  if {[string match {spine_enable*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend enable_registers $inst
  }
}
if {[llength $enable_registers] != 1} {
  error "clock: expected one spine enable register, found [llength $enable_registers]"
}
set enable_register [lindex $enable_registers 0]
set spine_gate [$block_db findInst u_spine_gate.u_icg]
if {$spine_gate eq "NULL"} {
  error "clock: no spine gate u_spine_gate.u_icg"
}
set gate_box [$spine_gate getBBox]
set gate_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]
set gate_y [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]
set enable_window_ps {-20.0 25.0}
set arrivals [register_clock_arrivals clk SS]
set best_net ""
set best_distance ""
set best_arrival ""
set seen_nets [dict create]
set nearest_net ""
set nearest_arrival ""
dict for {pin_name arrival} $arrivals {
  set arrival_ps [expr {$arrival * 1e12 - $core_mean}]
  set in_window [expr {$arrival_ps >= [lindex $enable_window_ps 0] && $arrival_ps <= [lindex $enable_window_ps 1]}]
  if {!$in_window && $nearest_arrival ne "" && abs($arrival_ps) >= abs($nearest_arrival)} {
    continue
  }
  set pin [$block_db findITerm [string map {[ \\[ ] \\]} $pin_name]]
  if {$pin eq "NULL"} {
    set pin [$block_db findITerm $pin_name]
  }
  if {$pin eq "NULL" || [$pin getInst] eq $enable_register} {
    continue
  }
  set net [$pin getNet]
  if {$in_window && [dict exists $seen_nets [$net getId]]} {
    continue
  }
  if {[clock_gate_above $net] ne ""} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  if {!$in_window} {
    set nearest_net $net
    set nearest_arrival $arrival_ps
    continue
  }
  dict set seen_nets [$net getId] 1
  set box [[$driver getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
  if {$best_distance eq "" || $distance < $best_distance} {
    set best_net $net
    set best_distance $distance
    set best_arrival $arrival_ps
  }
}
# Take the ungated leaf nearest the mean when none lies in the window. The
# eleventh pass's placement left none there, and the port-register balance
# at global route moves the register's arrival afterwards.
if {$best_net eq "" && $nearest_net ne ""} {
  puts [format "clock: no ungated leaf of clk arrives within %s ps of the mean; the nearest arrives at %+.1f ps" \
    $enable_window_ps $nearest_arrival]
  set best_net $nearest_net
  set driver_box [[[$best_net getFirstOutput] getInst] getBBox]
  set best_distance [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $gate_x) + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $gate_y)}]
  set best_arrival $nearest_arrival
}
if {$best_net eq ""} {
  error "clock: no ungated leaf of clk drives a register"
}
set enable_clock_pin [$enable_register findITerm CLK]
set old_net [$enable_clock_pin getNet]
$enable_clock_pin disconnect
$enable_clock_pin connect $best_net
puts [format "clock: %s moved from %s to %s, %.1f ps from the mean at SS, its driver %.1f um from the spine gate" \
  [$enable_register getName] [$old_net getName] [$best_net getName] $best_arrival [expr {$best_distance / double($dbu)}]]
if {[llength [$old_net getITerms]] == 1} {
  set old_driver [[lindex [$old_net getITerms] 0] getInst]
  puts "clock: [$old_net getName] now drives no sink; its driver [$old_driver getName] is removed"
  odb::dbInst_destroy $old_driver
  odb::dbNet_destroy $old_net
}
# Beside the leaf's driver, so that its clock wire stays short and the
# enable's data wire, which repair can buffer, runs to the gate. Beside the
# gate, with a leaf 203 um away, its unbuffered clock wire made the enable
# miss by 80.8 ps (fourth pass, clock-tree database). The legalization after
# the tree finds it a site.
set leaf_box [[[$best_net getFirstOutput] getInst] getBBox]
$enable_register setLocation [$leaf_box xMax] [$leaf_box yMin]
$enable_register setPlacementStatus PLACED
estimate_parasitics -placement

# Balance each tile's registers to the top's mean arrival
# The tree builder takes each tile's insertion delay from its view, yet the
# third pass clocked the registers of tiles 0, 2 and 6 at 792 to 810 ps
# against a top mean of 739 ps at the slow corner, which put 4,623 of their
# port registers outside the 41.7 ps window (scripts/port_skew.tcl,
# runs/014). A tile's registers arrive at its clock pin's arrival plus the
# view's clock-tree path (the mean of its minimum and maximum, rising). A
# late tile's clock pin moves up its own chain of one-sink buffers, one
# buffer at a time, and each buffer passed is removed; an early tile gets a
# buffer ahead of its pin.
set tile_window_ps 15.0
# Give every tile a leaf buffer of its own. The tree builder clusters the
# tiles' clock pins: in the third pass one leaf buffer drove three tiles
# through 67 fF of wire, which reached a tile's pin with 300 ps of slew and
# 89 ps of wire delay after routing, against a few picoseconds in the
# placement estimate, and clocked tiles 0, 2 and 6 up to 71 ps after the
# top's mean (runs/014). (The builder's -macro_clustering_size 1 stopped
# the stage with ORD-2008.) A shared leaf's driver is copied beside itself
# for each of its tiles, fed from the same net.
set tile_split 0
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {[llength [$net getITerms]] <= 2} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    error "clock: the clock pin of [$inst getName] is not on a buffered leaf"
  }
  set leaf [$driver getInst]
  set copy [odb::dbInst_create $block_db [$leaf getMaster] tile_clock_leaf_$tile_split]
  set copy_net [odb::dbNet_create $block_db tile_clock_leaf_net_$tile_split]
  $copy_net setSigType [$net getSigType]
  [$copy findITerm A] connect [[$leaf findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  $clock_pin disconnect
  $clock_pin connect $copy_net
  $copy setLocation {*}[$leaf getLocation]
  $copy setPlacementStatus PLACED
  incr tile_split
}
puts "clock: $tile_split tiles moved from shared leaves to leaf buffers of their own"
estimate_parasitics -placement

set tile_latency_ps [tile_view_latency_ps $tile_views/alu_tile_SS.lib]
set core_mean [mean_clock_arrival_ps clk]
set tile_buffer [cell_name BUFx4 $clock_vt]
set tile_added 0
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set pin_name "[$inst getName]/clk"
  set start_ps ""
  for {set step 0} {$step < 12} {incr step} {
    set offset [expr {[pin_clock_arrival_ps $pin_name clk SS] + $tile_latency_ps - $core_mean}]
    if {$start_ps eq ""} {
      set start_ps $offset
    }
    if {abs($offset) <= $tile_window_ps} {
      break
    }
    set net [$clock_pin getNet]
    if {$offset > 0} {
      # Late: pass the one-sink buffer that drives the pin, if there is one
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [$net getITerms]] != 2 ||
          ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        puts [format "clock: %s stays %.1f ps late; its pin's driver has other sinks" [$inst getName] $offset]
        break
      }
      set buffer [$driver getInst]
      set upstream [[$buffer findITerm A] getNet]
      if {$offset < 1.5 * $tile_window_ps && [llength [$upstream getITerms]] > 2} {
        # Passing a buffer onto a shared net would overshoot the window's other side
        break
      }
      $clock_pin disconnect
      $clock_pin connect $upstream
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    } else {
      # Early: one more buffer ahead of the pin
      set box [$inst getBBox]
      set pin_box [$clock_pin getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
      set y [expr {[$inst getOrient] eq "R0" ? [$box yMin] / double($dbu) - 1.5 : [$box yMax] / double($dbu) + 1.5}]
      insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins $pin_name] \
        -buffer_cell $tile_buffer -location [list $x $y] -buffer_name tile_clock_delay_$tile_added
      incr tile_added
    }
    estimate_parasitics -placement
  }
  puts [format "clock: %s registers at %+.1f ps from the top mean at SS, %+.1f ps before balancing" \
    [$inst getName] $offset $start_ps]
}

# Keep the clock gates from the repairs that follow, so that only the
# balance at global route moves them. The tree builder itself copies the
# spine gate (clone_1_u_spine_gate.u_icg, whose net it then skips with
# CTS-0041), and on the seventh pass the output bank's gate, alone on that
# copy, arrived 56.6 ps after the mean at global route, out of reach of the
# balance there (runs/021), which now moves such a copy.
set_dont_touch [get_cells -filter "ref_name =~ ICG*"]
