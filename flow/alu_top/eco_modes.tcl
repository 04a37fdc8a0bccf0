# Top ECO: hold of the inputs that only the test modes time

# The flow's own mode times the reset pins as capture does, but has no
# budget on the BIST start, which only the BIST mode times, and none on the
# scan inputs, which only the shift mode times. The shift and BIST modes
# time mbist_start, and shift the scan inputs, against the mean clock
# arrival with no hold budget, so their hold is repaired here in those
# terms. On the eighth pass sign-off found mbist_start 13.5 ps short in
# mbist (runs/022); on the ninth, scan_in[39] 36.3 ps short in shift, into
# a register whose clock the ECO had made later (runs/024).
# Setup from the BIST start is left out of the rest of the session, since
# the flow's mode gives it no budget. The scan inputs get a hold arrival
# only, as in flow mode they have no delay at all.
# The reference register is found once for each clock (at_mean_arrival
# measures every register).
set test_reference [dict create clk [at_mean_arrival clk] axi_clk [at_mean_arrival axi_clk]]
set test_hold_inputs [list mbist_start axi_clk]
for {set chain 0} {$chain < 47} {incr chain} {
  lappend test_hold_inputs "scan_in\[$chain\]" clk
}
lappend test_hold_inputs {scan_in[47]} axi_clk
set_false_path -setup -from [get_ports mbist_start]
foreach {port clock} $test_hold_inputs {
  set pin [get_ports $port]
  if {[llength $pin] != 1} {
    error "eco_modes: no port $port"
  }
  if {![string match scan_in* $port]} {
    unset_input_delay -min $pin
  }
  set_input_delay {*}[dict get $test_reference $clock] -min 0 $pin
}
puts "eco: test-mode hold inputs [expr {[llength $test_hold_inputs] / 2}]"
