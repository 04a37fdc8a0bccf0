# Top ECO on the routed database

# The common stage's repair takes the wires of every net out and routes the
# whole block again in detail, which on the top takes as long as the route
# stage's detailed route (over three hours on the seventh pass). The top
# does its own ECO here and routes again only the nets that it changes.
set eco_repair 0

# Settings and procedures of both rounds
source flow/alu_top/eco_common.tcl

# The rounds and their sessions
# The main round (this session) repairs and writes its database ahead of
# the detailed route (5_eco_main_grt.odb) with the key of its inputs beside
# it (5_eco_main_grt.stamp); each try of the detailed route then runs in a
# session of its own (eco_route.tcl), which writes 5_eco_main.odb and its
# extraction. The key of the stage's inputs other than the touch-up round
# goes beside them (eco_main_key). The touch-up round (eco_touch_up.tcl)
# reads them in a new session and, where it repairs, writes its own
# database ahead of the detailed route, which this session has routed as
# the main round's; further touch-up rounds follow (below), and a last
# session (eco_report.tcl) reports the stage's result. In the session that has routed in detail, every cell that leaves
# the block costs the router's callback a copy of its tables: on the tenth
# pass the touch-up round's removal of the fill ran for over an hour,
# single-threaded, before it was stopped. A run of the stage whose main
# round is unchanged goes straight to the touch-up round, and one whose
# main round's repairs are unchanged straight to their detailed route.
source flow/alu_top/eco_route.tcl
set main_stamp $build_dir/5_eco_main.stamp
set main_grt_stamp $build_dir/5_eco_main_grt.stamp
proc eco_session {script} {
  set openroad [auto_execok openroad]
  if {$openroad eq ""} {
    set openroad [info nameofexecutable]
  }
  exec {*}$openroad -no_init -exit -threads $::threads $script >@ stdout 2>@ stderr
}
# The touch-up rounds and the stage report (eco_after_main)
source flow/alu_top/eco_touch_up_rounds.tcl

if {[file exists $main_stamp] && [file exists $build_dir/5_eco_main.odb] && [file exists $build_dir/5_eco_main.spef]
    && [file exists $reports/5_eco_main.txt] && [file_text $main_stamp] eq [eco_main_key]} {
  puts "eco: the main round's database stands, written on the same inputs and threads ([file_text $main_stamp])"
  eco_after_main
  exit
}
file delete -force $main_stamp
set resume_grt [expr {[file exists $main_grt_stamp] && [file exists $build_dir/5_eco_main_grt.odb]
  && [file exists $reports/5_eco_main_repairs.txt] && [file_text $main_grt_stamp] eq [eco_main_repair_key]}]
if {$resume_grt} {
  puts "eco: the main round's repairs stand, written on the same inputs and threads ([file_text $main_grt_stamp])"
} else {
  file delete -force $main_grt_stamp

  # Wires over the tile's open strips
  # The route stage puts routing obstructions over the strips before global
  # routing (tile_strips.tcl), so that no signal should cross them. This step
  # makes any that are missing and routes again every signal net that still
  # has a wire or via there; the stage fails if one is left.
  source flow/alu_top/tile_strips.tcl
  set block_db [ord::get_db_block]
  set strips [tile_open_strips]
  if {[llength $strips] == 0} {
    error "eco: the tile's abstract leaves no open strip; take this step out"
  }
  block_tile_strips $strips
  set strip_nets [nets_over_strips $strips]
  puts "eco: [llength $strip_nets] signal nets have wires over the open strips"
  set reroute [dict create]
  foreach net $strip_nets {
    dict set reroute [$net getName] $net
  }

  # Each cell's master, place and orientation before the repairs
  set before [dict create]
  foreach inst [$block_db getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  eco_route_reserves
  remove_fillers
  global_route -start_incremental

  # Slew and capacitance
  # On the eighth pass's extraction 95 pins of the slow corner were above
  # 320 ps, 64 of them on one select net of 97 loads (net58002) and the rest
  # behind delay cells into SRAM write data (runs/022). The repair runs ahead
  # of every other change: a net whose cells change afterwards has no global
  # route until the incremental route ends, and the repair stops on it
  # (RSZ-0074). The delay cells, which the ECO frees for hold repair, are
  # kept from it: on the ninth pass it chose HB1xp67 as repeaters, 117 to
  # 142 ps each, and left hdr_out_data[725] 87.7 ps short of setup.
  set_dont_use [get_lib_cells [hold_masters]]
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  unset_dont_use [get_lib_cells [hold_masters]]
  report_check_types -max_slew -max_capacitance -violators > $reports/5_eco_electrical.txt

  source flow/alu_top/clock_balance.tcl
  source flow/alu_top/route_clock_balance.tcl
  source flow/alu_top/eco_clock.tcl
  set ::block_db $block_db
  set ::dbu [$block_db getDbUnitsPerMicron]

  # Repeater trees of wide fanouts (eco_fanout.tcl)
  source flow/alu_top/eco_fanout.tcl
  lassign [eco_fanout_trees] fanout_trees fanout_buffers
  puts "eco: $fanout_trees fanout trees built again, $fanout_buffers buffers"

  # Clock-pin slew
  # Sign-off holds register clock pins to 60 ps at the typical corner. On the
  # eighth pass the clk_en registers of tiles 1 to 3 shared their tiles'
  # clock nets and reached 70.7 ps there, 78.7 ps at the slow corner
  # (runs/023). The limit here is the slow corner's.
  set clock_slew_changes [eco_clock_pin_slew 58.0]
  puts "eco: $clock_slew_changes clock-pin slew changes"

  # Port registers' clock arrivals
  # The flow counts the registers at the SRAMs' and tiles' pins among the
  # port registers, which sign-off does not. On the eighth pass's extraction
  # they lay from -59.6 ps (spine_enable, the one that sign-off counted,
  # runs/023) to +72.6 ps (281 registers below the staging gate's far
  # leaves) around clk's mean at the slow corner, against 41.7 ps. The
  # window here leaves 7.7 ps for the wires that the changed nets get.
  lassign [eco_balance_port_registers 34.0 6] clock_changes clock_nets
  foreach net $clock_nets {
    dict set reroute [$net getName] $net
  }
  report_clock_arrivals $repair_corners $reports/5_eco_clock_balance.txt
  puts "eco: $clock_changes clock changes; [string trim [exec cat $reports/5_eco_clock_balance.txt]]"

  # Separate clock buffers that abut
  # The eighth pass's IR run found the worst VSS drop (13.2 mV, 1.88% against
  # 1.8%) at gr_leaf_split_35 and clkbuf_1_0_0_spine_clk, side by side at a
  # row's west end beside an SRAM, on one stretch of rail between two M7
  # straps (runs/023): the two lie in neighbouring rows, on the rail that
  # those rows share. Of two strong clock buffers that touch on one rail, the
  # copy made at global route moves one strap pitch along its row, away from
  # the other. Buffers merely within a strap pitch stay, so that the clock
  # moves only where the IR run showed a drop.
  set strap_pitch 5.76
  set unlocked {}
  set strong {}
  foreach inst [$block_db getInsts] {
    if {[regexp {^BUFx(12|16|24)} [[$inst getMaster] getName]] && [regexp {^(clkbuf_|gr_leaf_split_)} [$inst getName]]} {
      lappend strong $inst
    }
  }
  foreach inst $strong {
    if {![string match gr_leaf_split_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach other $strong {
      set other_box [$other getBBox]
      if {$other eq $inst || abs([$other_box yMin] - [$box yMin]) > [$box getDY]} {
        continue
      }
      set gap [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax]) / double($::dbu)}]
      if {$gap > 0.5} {
        continue
      }
      set step [expr {round($strap_pitch * $::dbu) * ([$other_box xMin] <= [$box xMin] ? 1 : -1)}]
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $step}] $y
      lappend unlocked $inst
      puts "eco: [$inst getName] moves [expr {$step / double($::dbu)}] um from [$other getName]"
      break
    }
  }
  set hold_cells_now [get_cells -filter "ref_name =~ HB*"]
  set_dont_touch $hold_cells_now
  repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap" -repair_tns 100 -verbose
  unset_dont_touch $hold_cells_now
  report_corner_slack $repair_corners $reports/5_eco_slack_swaps.txt
  puts "eco: after the Vt swaps [string trim [exec cat $reports/5_eco_slack_swaps.txt]]"

  set smaller_cells [shrink_hold_cells]
  report_corner_slack $repair_corners $reports/5_eco_slack_smaller.txt
  puts "eco: $smaller_cells delay cells made smaller; [string trim [exec cat $reports/5_eco_slack_smaller.txt]]"

  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin \
    -max_buffer_percent $eco_hold_buffer_percent -verbose

  # Hold of the BIST start and the scan inputs, as the test modes time them
  source flow/alu_top/eco_modes.tcl
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin \
    -max_buffer_percent $eco_hold_buffer_percent -verbose

  # Delay cells that hold repair placed ahead of others can leave more hold
  # than the margin: on the eighth pass match_adata[7] kept 65.1 ps of hold at
  # the fast corner behind two HB4xp67, and missed setup by 22.9 ps at the
  # slow corner (runs/022)
  set smaller_after_hold [shrink_hold_cells]
  incr smaller_cells $smaller_after_hold
  report_corner_slack $repair_corners $reports/5_eco_slack_hold.txt
  puts "eco: $smaller_after_hold delay cells made smaller after hold repair; [string trim [exec cat $reports/5_eco_slack_hold.txt]]"

  # Vt swaps again, for paths that the delay cells cost
  # They run ahead of the legalization below: the swaps can also make a cell
  # larger (one on the ninth pass), which must not stay on top of another.
  set_dont_touch [get_cells -filter "ref_name =~ HB*"]
  repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap" -repair_tns 100 -verbose
  unset_dont_touch [get_cells -filter "ref_name =~ HB*"]


  # Legalize, write the database for the detailed route
  # The nets to route again are looked up again by name, since the edits
  # above take cells and nets out of the database
  set named [dict create]
  dict for {name net} $reroute {
    set found [$block_db findNet $name]
    if {$found ne "NULL"} {
      dict set named $name $found
    }
  }
  set reroute $named
  eco_legalize $before $unlocked
  lassign [eco_route_prepare $before $reroute main 5_eco_main] swapped_cells changed_cells rerouted_nets
  set channel [open $reports/5_eco_main_repairs.txt w]
  puts $channel "strip_nets [llength $strip_nets]"
  puts $channel "fanout_trees $fanout_trees"
  puts $channel "fanout_buffers $fanout_buffers"
  puts $channel "vt_swaps $swapped_cells"
  puts $channel "smaller_delay_cells $smaller_cells"
  puts $channel "changed_cells $changed_cells"
  puts $channel "rerouted_nets $rerouted_nets"
  close $channel
  set channel [open $main_grt_stamp w]
  puts $channel [eco_main_repair_key]
  close $channel
}

# Route in detail, fill, write and extract, each try in a session of its own
lassign [eco_route_session main 5_eco_main] violations antenna_violations
set channel [open $reports/5_eco_main.txt w]
puts $channel [file_text $reports/5_eco_main_repairs.txt]
puts $channel "router_violations $violations"
puts $channel "antenna_violations $antenna_violations"
close $channel
set channel [open $main_stamp w]
puts $channel [eco_main_key]
close $channel
eco_after_main
exit
