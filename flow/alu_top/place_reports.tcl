# alu_top placed timing and congestion

source flow/common/config.tcl
source flow/$block/setup.tcl
set_thread_count $threads
set reports $build_dir/reports
file mkdir $reports

# Read the placed design at the slow corner, in the sign-off mode that REPORT_MODE names. Only the
# func session routes globally and draws the pictures.
read_libraries SS
read_db $build_dir/3_place.odb
set sdc_mode [setting REPORT_MODE func]
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# Pins of the macros and registers by name
proc macro_pins {master pattern} {
  set found {}
  foreach cell [get_cells -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[string match $pattern [get_property $pin lib_pin_name]]} {
        lappend found $pin
      }
    }
  }
  return $found
}

proc register_pins {pattern pin_name} {
  return [get_pins $pattern/$pin_name]
}

# Report the worst path of a hop: its setup and hold slack, the data arrival at its end, and the
# delay from its start (a register's output, a tile's output pin or a port) to its end
set summary [open $reports/3_hops_$sdc_mode.txt w]
puts $summary [format "%-44s %9s %9s %9s %9s" hop setup_ps hold_ps arrival_ps after_ps]
proc hop {label from to} {
  set args {}
  if {[llength $from]} {
    lappend args -from $from
  }
  if {[llength $to]} {
    lappend args -to $to
  }
  set figures {}
  foreach delay {max min} {
    set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      lappend figures none
      continue
    }
    lappend figures [format %.1f [get_property [lindex $ends 0] slack]]
    if {$delay eq "max"} {
      set points [get_property [lindex $ends 0] points]
      set arrival [get_property [lindex $points end] arrival]
      set first [get_property [lindex $points 0] pin]
      set start 0
      if {[string first / [get_full_name $first]] >= 0 && [get_property $first direction] eq "input"} {
        set start 1
      }
      set after [expr {$arrival - [get_property [lindex $points $start] arrival]}]
    }
  }
  if {[lindex $figures 0] eq "none"} {
    lappend figures none none
  } else {
    lappend figures [format %.1f $arrival] [format %.1f $after]
  }
  puts $::summary [format "%-44s %9s %9s %9s %9s" $label {*}$figures]
  puts "report: $label: setup [lindex $figures 0] ps, hold [lindex $figures 1] ps, arrival [lindex $figures 2] ps"
  sta::redirect_file_append_begin $::reports/3_hops_${::sdc_mode}_paths.txt
  puts "\n=== $label"
  report_checks {*}$args -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
}
file delete $reports/3_hops_${sdc_mode}_paths.txt

# Clock gate enables
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
  hop "enable [get_full_name $cell]" {} [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
}
hop "tile clock enables" {} [macro_pins $tile_master clk_en]

# Spine hops
hop "match address to SRAM" [register_pins *read_address* CLK] [macro_pins $sram_master addr_in*]
hop "any path to SRAM inputs" {} [macro_pins $sram_master *_in*]
hop "SRAM read through merge to IR" [macro_pins $sram_master clk] [register_pins ir_vliw* D]
hop "IR to tile pins" {} [macro_pins $tile_master in_*]
hop "tile pins to CO" [macro_pins $tile_master out_result*] {}
hop "CO to OUT" [register_pins co_result* CLK] [register_pins hdr_out_data* D]

# Ports
hop "header in" [get_ports {hdr_in_*}] {}
hop "match results in" [get_ports {match_*}] {}
hop "header out" {} [get_ports {hdr_out_*}]
hop "AXI in" [get_ports -filter "direction == input" {axi_aw* axi_w* axi_b* axi_ar* axi_rready}] {}
hop "AXI out" {} [get_ports -filter "direction == output" {axi_*}]
hop "BIST in" [get_ports {mbist_start}] {}
hop "BIST out" {} [get_ports {mbist_done mbist_fail}]

# Whole design
close $summary
sta::redirect_file_append_begin $reports/3_hops_$sdc_mode.txt
puts ""
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
sta::redirect_file_end
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/3_timing_$sdc_mode.txt

# Global routing and pictures, in the func session only
if {$sdc_mode eq "func"} {
  # Global route for the spine's congestion
  # The capacity adjustment is the platform's default. Nets of over 500 pins, the clocks before their
  # tree, are left out.
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
  file delete $reports/3_congestion.rpt
  utl::teeFileBegin $reports/3_congestion.txt
  global_route -allow_congestion -congestion_iterations 30 -skip_large_fanout_nets 500 -verbose \
    -congestion_report_file $reports/3_congestion.rpt
  utl::teeFileEnd

  # Pictures of the placement and the routing congestion
  if {[gui::enabled]} {
    set die [[ord::get_db_block] getDieArea]
    set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -area $area -resolution 1.0 [file normalize $reports/3_place.png]
    gui::set_display_controls "Heat Maps/Placement Density" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -area $area -resolution 1.0 [file normalize $reports/3_congestion.png]
  }
}
