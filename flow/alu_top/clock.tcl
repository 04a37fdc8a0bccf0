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

# Clock the spine gate's enable register from the input gate's clock net.
# The free-running registers sit on the tree's late leaves, behind the delay
# that matches the tiles' insertion, about 850 ps at the slow corner, while
# the spine gate is clocked near 230 ps; from a late leaf the enable reached
# the gate 48 ps too late. The input gate's clock net arrives at about 500 ps,
# next to the register in the input bank, which leaves the enable about
# 250 ps and the register's input from hdr_in_valid about 70 ps, with the
# register's hold on the valid bits held by their later launch (estimates on
# a hand-placed copy of the clock-tree database, runs/012).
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
set input_gate [$block_db findInst u_in_gate.u_icg]
if {$input_gate eq "NULL"} {
  error "clock: no input gate u_in_gate.u_icg"
}
set input_gate_clock [[$input_gate findITerm CLK] getNet]
set enable_clock_pin [$enable_register findITerm CLK]
set old_net [$enable_clock_pin getNet]
$enable_clock_pin disconnect
$enable_clock_pin connect $input_gate_clock
puts "clock: [$enable_register getName] moved from [$old_net getName] to [$input_gate_clock getName]"
if {[llength [$old_net getITerms]] == 1} {
  set old_driver [[lindex [$old_net getITerms] 0] getInst]
  puts "clock: [$old_net getName] now drives no sink; its driver [$old_driver getName] is removed"
  odb::dbInst_destroy $old_driver
  odb::dbNet_destroy $old_net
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
