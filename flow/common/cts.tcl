# Clock tree stage

source flow/common/config.tcl
source flow/$block/setup.tcl
# Options of every legalization; a level may let cells move further
if {![info exists legalize_options]} {
  set legalize_options {}
}
source flow/common/corners.tcl
set_thread_count $threads
set reports $build_dir/reports
file mkdir $reports

# Read the placed design at the corners that repair sees
read_corners $repair_corners
read_db $build_dir/3_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $flow_dont_use
unset_dont_use [get_lib_cells [hold_masters]]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Build the block's tree and legalize its buffers
source flow/$block/clock.tcl
estimate_parasitics -placement
detailed_placement {*}$legalize_options

# Read the constraints again on the built tree, so that the port delays count
# from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_arrivals $repair_corners $reports/4_clock_tree_before_repair.txt
report_corner_slack $repair_corners $reports/4_slack_before_repair.txt

# Repair setup, then hold, at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose

# Buffer every port that still meets logic directly, so that the top drives
# and loads one known cell. Most inputs already meet a hold delay cell, and
# clock ports are left to the tree.
set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]
set core_box [$block_db getCoreArea]
set buffered 0
foreach bterm [$block_db getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set bare 0
  foreach iterm [$net getITerms] {
    if {$input == [$iterm isInputSignal] && ![regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$core_box yMin] / double($dbu)}]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell [cell_name $port_buffer [lindex $vt_flavours 0]] \
      -location [list $x $y] -buffer_name port_buffer_$buffered
    incr buffered
  }
}
puts "cts: buffered $buffered ports"

# Legalize the repairs
detailed_placement {*}$legalize_options
optimize_mirroring
check_placement -verbose
global_connect

# Report the tree and the slack at each corner
estimate_parasitics -placement
report_clock_arrivals $repair_corners $reports/4_clock_tree.txt
report_corner_slack $repair_corners $reports/4_slack.txt
report_clock_skew -digits 1 > $reports/4_clock_skew.txt
report_clock_latency -digits 1 >> $reports/4_clock_skew.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/4_timing_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $reports/4_timing_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_electrical.txt
report_cts -out_file $reports/4_cts.txt
report_design_area
foreach file {4_clock_tree 4_slack} {
  puts "cts: [string trim [exec cat $reports/$file.txt]]"
}

write_db $build_dir/4_cts.odb
puts "cts: wrote $build_dir/4_cts.odb"
