# Timing ECO on the routed block

source flow/common/config.tcl
source flow/$block/setup.tcl
source flow/common/corners.tcl
set_thread_count $threads
set reports $build_dir/reports
file mkdir $reports

# Read the routed block with its extracted parasitics at each corner
read_corners $repair_corners
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
# A level's early parasitics (flow/LEVEL/parasitics.tcl), where it has
# them, come ahead of the constraints: the port budgets count from the
# register nearest the mean clock arrival (at_mean_arrival), which is chosen
# once, when the constraints are read, and sign-off chooses it on extracted
# parasitics.
set early_spef $build_dir/5_route.spef
if {[file exists flow/$block/parasitics.tcl]} {
  source flow/$block/parasitics.tcl
}
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $flow_dont_use
unset_dont_use [get_lib_cells [hold_masters]]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/5_route.spef
}
report_corner_slack $repair_corners $reports/5_eco_slack_before.txt
puts "eco: before [string trim [exec cat $reports/5_eco_slack_before.txt]]"

# Take the level's own ECO settings
set eco_repair 1
if {[file exists flow/$block/eco.tcl]} {
  source flow/$block/eco.tcl
}
if {!$eco_repair} {
  write_db $build_dir/5_eco.odb
  file copy -force $build_dir/5_route.spef $build_dir/5_eco.spef
  file copy -force $reports/5_eco_slack_before.txt $reports/5_eco_slack.txt
  set channel [open $reports/5_eco.txt w]
  puts $channel "changed_cells 0"
  close $channel
  puts "eco: no repair on this level; wrote $build_dir/5_eco.odb unchanged"
  exit
}

# Note every cell's master and place, so that the nets of changed cells can
# be found after repair
set block_db [ord::get_db_block]
set before [dict create]
foreach inst [$block_db getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Take out the fill and repair setup and hold on the extracted parasitics.
# Slew and capacitance are repaired with margin at global route, not here:
# an ECO's repair_design sizes its buffers on wire-load estimates (EST-0027),
# and on the tile one of them, legalized among the locked cells, drove ten
# loads through a 400 ps slew and took the worst setup path from +11 ps to
# -114.7 ps after the new detailed route.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose

# Legalize only the new and resized cells. Every other cell is locked, so
# that the wires around it stay valid.
set locked {}
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Count the cells that were added, resized or moved, and the nets on them
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
puts "eco: $changed_cells cells changed, [dict size $changed_nets] nets on them"
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt

# The detailed router, given the old wires of every unchanged net and only
# the changed nets to route, started from about 8,000 violations on the tile
# and had 277 left after twelve passes. So every signal wire is taken out and
# the whole block is routed again in detail along the global routes, which
# keep the guides of every unchanged net.
set removed_wires 0
if {$changed_cells > 0} {
  foreach net [$block_db getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed_wires
    }
  }
}
puts "eco: took out the wires of $removed_wires nets"

# Route in detail, then fill and connect the fill
set violations 0
if {$removed_wires > 0} {
  detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
}
if {![design_is_routed]} {
  error "eco: some nets are not routed"
}
set antenna_violations [check_antennas -report_file $reports/5_eco_antennas.txt]
set fill_masters {}
foreach vt $vt_flavours {
  foreach base $fill_cells {
    lappend fill_masters [cell_name $base $vt]
  }
}
filler_placement $fill_masters
check_placement -verbose
global_connect
write_db $build_dir/5_eco.odb
puts "eco: wrote $build_dir/5_eco.odb"

# Report slack on parasitics extracted afresh
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_eco.spef
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/5_eco.spef
}
report_corner_slack $repair_corners $reports/5_eco_slack.txt
set channel [open $reports/5_eco.txt w]
puts $channel "changed_cells $changed_cells"
puts $channel "router_violations $violations"
puts $channel "antenna_violations $antenna_violations"
close $channel
foreach file {5_eco_slack 5_eco} {
  puts "eco: [string trim [exec cat $reports/$file.txt]]"
}
