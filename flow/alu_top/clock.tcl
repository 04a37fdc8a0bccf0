# Top clock trees

# Estimate clock wires on the layer of the tree's trunks
set_wire_rc -clock -layer $clock_wire_layer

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

# Move each SRAM one level up its branch, to the net that drives its leaf
# buffer, so that it is clocked about one buffer ahead of the registers that
# feed it. The macro's inputs need about 50 ps of hold at every corner, which
# would otherwise take several delay cells on each of its 270 inputs, and its
# read data gains the same time.
set block_db [ord::get_db_block]
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set leaf [$clock_pin getNet]
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    error "clock: [$inst getName] is not on a buffered leaf"
  }
  set branch [[[$driver getInst] findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $branch
  puts "clock: [$inst getName] moved from [$leaf getName] to [$branch getName]"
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
proc mean_clock_arrival_ps {clock} {
  set values [dict values [register_clock_arrivals $clock SS]]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}]
}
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
# then moves beside the gate.
proc clock_gate_above {net} {
  # Walk up the clock net's drivers to the port; return the first clock gate
  set seen 0
  while {$net ne "NULL" && $seen < 200} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set input $term
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
    incr seen
  }
  if {$net ne "NULL"} {
    error "clock: no clock port found above 200 levels of the clock net"
  }
  return ""
}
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
dict for {pin_name arrival} $arrivals {
  set arrival_ps [expr {$arrival * 1e12 - $core_mean}]
  if {$arrival_ps < [lindex $enable_window_ps 0] || $arrival_ps > [lindex $enable_window_ps 1]} {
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
  if {[dict exists $seen_nets [$net getId]]} {
    continue
  }
  dict set seen_nets [$net getId] 1
  if {[clock_gate_above $net] ne ""} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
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
if {$best_net eq ""} {
  error "clock: no ungated leaf of clk arrives within $enable_window_ps ps of the mean"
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
# Beside the gate; the legalization after the tree finds it a site
$enable_register setLocation [$gate_box xMax] [$gate_box yMin]
$enable_register setPlacementStatus PLACED
estimate_parasitics -placement
