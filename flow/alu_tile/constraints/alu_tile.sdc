# Tile constraints

# Mode: func, shift or capture as sign-off reads it, else the flow's own,
# which is func with scan enable left free
set mode flow
if {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
}
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Core clock, or the shift clock on the same pin
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 833.3 [get_ports clk]
}
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan enable at 1 in shift, so the chains are timed, and at 0 in
# func and capture, so the data inputs are timed. The flow leaves it free, so
# that its net is buffered and the shift paths get hold repair.
if {$mode ne "flow"} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads of the top, left out when the timing views are written
# because the model would count the clock driver into every arc
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Port budgets, from the top floorplan (about 600 x 300 um, tiles above and
# below a spine of about 140 um). The slowest input is a stage 3 register
# beside an SRAM pair in the spine driving a tile pin up to 250 um away:
# clock to output about 70 ps, 250 um of buffered M5 and M6 at about 0.75 ps
# per um, so 190 ps, 40 ps of clock skew between the top's tree and the
# tile's, and 5% derate on all of it. That is about 320 ps, and 450 ps is
# given outside, which leaves 358 ps inside for the pin to the first register.
# The results go to the top's collect registers beside each tile column, at
# most about 100 um away: 80 ps of wire, 20 ps of setup and 40 ps of skew, so
# about 150 ps. The outputs are also given 450 ps outside, because the inside
# path from the last register to the pin crosses at most the tile's height.
# Every input is driven by a register of the top, whose clock to output alone
# is 29 ps at the fast corner with early derate, and reaches the tile through
# the spine's buffer tree. The top keeps every input from changing until
# 50 ps after the mean arrival, and its hold repair adds the delay where its
# own paths are shorter. With no minimum the tile's hold repair put about
# 1,450 delay cells on its inputs, which packed the pin edge to 93% and
# stalled detailed routing. At 40 ps the leaves' spread at the fast corner
# and the repair's 10 ps margin still asked for 1,300.
set input_hold 50
set spine_inputs [get_ports {in_cont* in_adata* in_instr*}]
set column_inputs [get_ports {clk_en scan_in*}]
set column_outputs [get_ports {out_result* scan_out*}]
if {$mode eq "shift"} {
  set input_budget 830
  set output_budget 830
} else {
  set input_budget 450
  set output_budget 450
}

# Inputs from the spine and from the top's enable and scan logic
set_input_delay {*}$outside -max $input_budget $spine_inputs
set_input_delay {*}$outside -min $input_hold $spine_inputs
set_input_delay {*}$outside -max $input_budget $column_inputs
set_input_delay {*}$outside -min $input_hold $column_inputs

# In the flow's own mode scan enable is left free, so that repair buffers its
# net and the shift paths get hold repair, but it takes no external delay:
# sign-off holds it in every mode and never times its changes, which a tester
# makes only between shift and capture. With the column inputs' 450 ps its
# path through each scan-output gate to a scan output, which also has 450 ps
# outside, could never meet one cycle (-331 ps after repair at global route).
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
} else {
  set_input_delay {*}$outside -max $input_budget [get_ports scan_en]
}
set_input_delay {*}$outside -min $input_hold [get_ports scan_en]

# Results to the collect registers
set_output_delay {*}$outside -max $output_budget $column_outputs
set_output_delay {*}$outside -min 0 $column_outputs

# Scan enable has no timing exception in any mode (see its input delay above).
