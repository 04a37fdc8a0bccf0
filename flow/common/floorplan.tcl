# Floorplan stage

source flow/common/config.tcl
source flow/$block/setup.tcl
set_thread_count $threads
file mkdir $build_dir/reports

# Read the platform, the netlist and the constraints
read_lefs
read_libraries SS
read_verilog $build_dir/1_synth.v
link_design $top_module
read_sdc $sdc_file

# Swap flops for their scan twins and gate the scan outputs before the core
# is sized
source flow/common/scan.tcl
if {[llength $scan_domains]} {
  scan_replace_flops
  scan_gate_outputs
}

# Die, core, macros, pins, taps and grid of the block
source flow/$block/floorplan.tcl

# Connect every supply pin and check the grid
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Report and write
report_design_area
write_db $build_dir/2_floorplan.odb
puts "floorplan: wrote $build_dir/2_floorplan.odb"
