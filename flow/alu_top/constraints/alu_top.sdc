# alu_top constraints

# Mode
# signoff sets SIGNOFF_MODE, and a flow session may set sdc_mode before reading this file. The flow's
# own mode (flow) is func with the mode pins free, so that repair buffers scan_en and the other mode
# nets like any net. Sign-off holds them in each mode.
set timing_mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set timing_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
  set timing_mode $::sdc_mode
}
if {$timing_mode ni {func shift capture mbist flow}} {
  error "alu_top.sdc: unknown mode $timing_mode"
}

# Clocks
if {$timing_mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name axi_clk -period 10000 [get_ports axi_clk]
} else {
  create_clock -name clk -period 833.3 [get_ports clk]
  # axi_clk is clk divided by two outside the block and arrives on its own port, so there is no path
  # inside the block for a generated clock to follow. A clock of exactly twice the period with the same
  # origin lines its edges up with every second clk edge, and clk to axi_clk paths are timed as related
  # clocks. 1666.6 ps keeps the ratio exact; the 1,666.7 ps of the specification would not.
  create_clock -name axi_clk -period 1666.6 -waveform {0 833.3} [get_ports axi_clk]
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Offset between the clock pins
# The chip's divider and its two tree branches cannot bring axi_clk to its pin exactly with clk, so
# the block accepts either clock up to 30 ps ahead of the other. Paths between the two clocks take
# that offset on top of their uncertainty, in both directions.
set clock_pin_offset 30
foreach {launch capture} {clk axi_clk axi_clk clk} {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup [expr {25 + $clock_pin_offset}]
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold [expr {8 + $clock_pin_offset}]
}

# Mode pins
set hold_mode_pins [expr {$timing_mode ne "flow"}]
set case_scan_en [expr {$timing_mode eq "shift"}]
set case_scan_mode [expr {$timing_mode in {shift capture}}]
set case_mbist_mode [expr {$timing_mode eq "mbist"}]
if {$hold_mode_pins} {
  # Scan enable is high only while chains shift
  set_case_analysis $case_scan_en [get_ports scan_en]
  # Scan mode is high in both scan modes, where the reset pins bypass their synchronizers
  set_case_analysis $case_scan_mode [get_ports scan_mode]
  # BIST mode is high only in the BIST mode, where the controller owns the macros
  set_case_analysis $case_mbist_mode [get_ports mbist_mode]
}

# Drivers and loads
# The timing views leave the drivers out, since the model would count the clock driver into every arc
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
# The specification's transition limit on every pin of the top, the tiles'
# input pins among them: the tile's timing view gives its inputs no limit
# of its own, so without this the top's repair never saw them, and 6,248
# tile inputs of the third pass took up to 2.25 ns of slew at the slow
# corner through wires of up to 300 um (runs/014)
set_max_transition 320 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM model has a typical view only, so its delays get 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]
if {$timing_mode eq "shift"} {
  set header_in 830
  set match_in 830
  set header_out 830
} else {
  set header_in 330
  set match_in 415
  set header_out 375
}

# Header and match results, west edge
set_input_delay {*}$core_clock -max $header_in [get_ports {hdr_in_*}]
set_input_delay {*}$core_clock -min 0 [get_ports {hdr_in_*}]
set_input_delay {*}$core_clock -max $match_in [get_ports {match_*}]
set_input_delay {*}$core_clock -min 0 [get_ports {match_*}]

# Header out, east edge
set_output_delay {*}$core_clock -max $header_out [get_ports {hdr_out_*}]
set_output_delay {*}$core_clock -min 0 [get_ports {hdr_out_*}]

# AXI, south edge
set axi_inputs [get_ports -filter "direction == input" {axi_aw* axi_w* axi_b* axi_ar* axi_rready}]
set axi_outputs [get_ports -filter "direction == output" {axi_*}]
set_input_delay {*}$axi_clock -max 830 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 830 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# BIST, south edge, timed in the modes that use it
if {$timing_mode in {mbist shift}} {
  set_input_delay {*}$axi_clock -max 830 [get_ports {mbist_mode mbist_start}]
  set_input_delay {*}$axi_clock -min 0 [get_ports {mbist_mode mbist_start}]
  set_output_delay {*}$axi_clock -max 830 [get_ports {mbist_done mbist_fail}]
  set_output_delay {*}$axi_clock -min 0 [get_ports {mbist_done mbist_fail}]
} else {
  # The BIST results have no budget outside the BIST mode, where their registers hold them low. A
  # bound as long as the BIST budget keeps the wires to their pins timed. It counts from the
  # registers' clock pins, as the BIST budget (837 ps after the mean clock arrival) does: counted
  # from the clock's source it took in the axi_clk tree's insertion delay of about 836 ps at the
  # slow corner, and missed by 116.9 ps on a path of 111 ps.
  set_max_delay 830 -ignore_clock_latency -to [get_ports {mbist_done mbist_fail}]
}

# Scan, south edge
# Chain 47 belongs to the axi_clk domain, every other chain to clk.
if {$timing_mode ne "shift" && $hold_mode_pins} {
  # Outside shift the scan inputs only reach scan flops that take their functional data, so they
  # are held low
  set_case_analysis 0 [get_ports {scan_in[*]}]
  # Each tile ANDs its scan outputs with scan_en, which its timing model does not show, so they are
  # held low outside shift
  set_case_analysis 0 [get_pins {g_tile*/scan_out[*]}]
} elseif {$timing_mode eq "shift"} {
  set core_scan_inputs [get_ports {scan_en scan_mode}]
  set core_scan_outputs {}
  for {set chain 0} {$chain < 47} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
  }
  set_input_delay {*}$core_clock -max 830 $core_scan_inputs
  set_input_delay {*}$core_clock -min 0 $core_scan_inputs
  set_output_delay {*}$core_clock -max 830 $core_scan_outputs
  set_output_delay {*}$core_clock -min 0 $core_scan_outputs
  set_input_delay {*}$axi_clock -max 830 [get_ports {scan_in[47]}]
  set_input_delay {*}$axi_clock -min 0 [get_ports {scan_in[47]}]
  set_output_delay {*}$axi_clock -max 830 [get_ports {scan_out[47]}]
  set_output_delay {*}$axi_clock -min 0 [get_ports {scan_out[47]}]
}

# Resets, south edge
if {$timing_mode eq "shift"} {
  set_input_delay {*}$core_clock -max 830 [get_ports rst_n]
  set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
  set_input_delay {*}$axi_clock -max 830 [get_ports axi_rst_n]
  set_input_delay {*}$axi_clock -min 0 [get_ports axi_rst_n]
} elseif {$timing_mode in {capture flow}} {
  # In capture scan_mode bypasses the synchronizers and the tester drives each reset pin in step with
  # its own clock, so the pins are timed as inputs. Each pin stands in for its synchronizer's last
  # register, whose paths reach the SRAM enables across the spine in about one period, so it gets
  # that register's clock to output at the slow corner, 60 ps. The flow's mode takes these terms
  # too, so that its repairs see capture's setup and hold. Against the asynchronous bound below they
  # differ only by the capturing register's clock arrival from the mean.
  set_input_delay {*}$core_clock -max 60 [get_ports rst_n]
  set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
  set_input_delay {*}$axi_clock -max 60 [get_ports axi_rst_n]
  set_input_delay {*}$axi_clock -min 0 [get_ports axi_rst_n]
} else {
  # The reset pins are asynchronous and meet two-flop synchronizers, so the wire to them keeps a
  # bound of one clk period in place of a pin budget. The bound counts from the pin itself, so these
  # delays take no reference pin, whose clock arrival would count in the bound.
  set_input_delay -clock clk 0 [get_ports rst_n]
  set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
  set_max_delay 833.3 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
  # An asynchronous pin has no hold relation to either clock while its synchronizer is in use
  set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
}
