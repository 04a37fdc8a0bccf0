# Top ECO, touch-up round, in a session of its own
# What the main round (eco.tcl) changes on the clock (buffers moved,
# resized or added, registers moved between leaves) and the wires of every
# rerouted net are seen only once extracted: on the ninth pass hold into
# the staging registers went from the stage's own +5.0 ps to -20.8 ps at FF
# after the reroute, and the scan enable at the output bank came out at
# 380 ps against 320 ps (runs/024). On the tenth pass the main round's
# extraction missed setup by 115.9 ps at SS: a BUFx2 that repair_design
# had put on the BIST mode select drove 35 loads at 204.7 ps of slew into a
# hold delay cell (HB4xp67) of nine loads, 243.7 ps, into an SRAM's write
# data. So where setup, hold or the electrical limits still miss on the
# extraction, this round repairs slew, clock-pin slew, setup by sizing up
# and by Vt swaps (the delay cells kept from both), hold, with the same
# limits, on these parasitics, and routes the changes again. The clock
# arrivals of the port registers are not balanced again. A round that
# fails leaves its input's database and parasitics as its result, and the
# failure is reported.

source flow/common/config.tcl
source flow/$block/setup.tcl
source flow/common/corners.tcl
set_thread_count $threads
set reports $build_dir/reports

# Round k (ECO_TOUCH_ROUND, from 1) reads the result of the round before
# (the main round's for the first) and writes 5_eco_touch_k
set round $::env(ECO_TOUCH_ROUND)
set input_stem [expr {$round == 1 ? "5_eco_main" : "5_eco_touch_[expr {$round - 1}]"}]
set output_stem 5_eco_touch_$round

read_corners $repair_corners
read_db $build_dir/$input_stem.odb
set ::clock_tree_built 1
set early_spef $build_dir/$input_stem.spef
source flow/$block/parasitics.tcl
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $flow_dont_use
unset_dont_use [get_lib_cells [hold_masters]]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/$input_stem.spef
}

source flow/alu_top/eco_common.tcl
source flow/alu_top/tile_strips.tcl
source flow/alu_top/clock_balance.tcl
source flow/alu_top/route_clock_balance.tcl
source flow/alu_top/eco_clock.tcl
set block_db [ord::get_db_block]
set ::block_db $block_db
set ::dbu [$block_db getDbUnitsPerMicron]
set strips [tile_open_strips]
if {[llength $strips] == 0} {
  error "eco: the tile's abstract leaves no open strip"
}
block_tile_strips $strips
define_process_corner -ext_model_index 0 X

proc eco_sram_clock_repeaters {min_distance_um channel_offset_um} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ne $::sram_master} {
      continue
    }
    set term [$inst findITerm clk]
    if {$term eq "NULL"} {
      error "eco: [$inst getName] has no clock pin"
    }
    set driver [eco_clock_driver $term]
    if {$driver eq ""} {
      error "eco: [$inst getName] has no driven clock pin"
    }
    set pin_box [$term getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $::dbu}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $::dbu}]
    set driver_box [$driver getBBox]
    set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2.0 / $::dbu}]
    set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2.0 / $::dbu}]
    set distance [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
    if {$distance <= $min_distance_um} {
      continue
    }
    set macro_box [$inst getBBox]
    set side [expr {$pin_x * $::dbu > ([$macro_box xMin] + [$macro_box xMax]) / 2.0 ? 1 : -1}]
    set x [expr {$pin_x + $side * $channel_offset_um}]
    set y [expr {($pin_y + $driver_y) / 2.0}]
    set net [$term getNet]
    insert_buffer -net [get_nets [string map {\\ ""} [$net getName]]] -load_pins [get_pins [gr_pin_name $term]] \
      -buffer_cell [cell_name BUFx12 $::clock_vt] -location [list $x $y] \
      -buffer_name eco_sram_clock_$count -net_name eco_sram_clock_net_$count
    puts [format "eco: %s's clock pin lies %.1f um from %s; eco_sram_clock_%d at (%.1f, %.1f)" \
      [$inst getName] $distance [$driver getName] $count $x $y]
    incr count
  }
  return $count
}

# The round's input, extracted
report_corner_slack $repair_corners $reports/5_eco_slack_touch_${round}_input.txt
puts "eco: touch-up $round, input $input_stem, extracted: [string trim [exec cat $reports/5_eco_slack_touch_${round}_input.txt]]"
lassign [eco_misses] setup_wns hold_wns electrical_misses
set touch_up "not needed"
set touch_up_figures {}
if {$setup_wns < 0 || $hold_wns < 0 || $electrical_misses > 0} {
  puts [format "eco: touch-up round $round for setup %.1f ps, hold %.1f ps, %d slew or capacitance misses" $setup_wns $hold_wns $electrical_misses]
  set status [catch {
    eco_route_reserves
    remove_fillers
    global_route -start_incremental
    set before_touch [eco_snapshot]
    set sram_repeaters [eco_sram_clock_repeaters 80.0 10.0]
    report_corner_slack $repair_corners $reports/5_eco_slack_touch_${round}_sram_clock.txt
    puts "eco: touch-up, $sram_repeaters SRAM clock buffers [string trim [exec cat $reports/5_eco_slack_touch_${round}_sram_clock.txt]]"
    # The first round gives the main round's repeater trees their roots and
    # moves the registers that drive them; the later rounds split the nets
    # that the round before left over the slew limit (eco_touch_up_roots.tcl)
    source flow/alu_top/eco_fanout.tcl
    source flow/alu_top/eco_touch_up_roots.tcl
    set touch_reroute [dict create]
    set root_nets {}
    set launch_nets {}
    set split_nets {}
    if {$round == 1} {
      set root_nets [eco_fanout_roots]
      set launch_nets [eco_launch_from_leaf_input]
    } else {
      set split_nets [eco_split_slew_nets]
    }
    foreach net [concat $root_nets $launch_nets $split_nets] {
      dict set touch_reroute [$net getName] $net
    }
    # A net whose pins change in the database keeps its extracted
    # parasitics, and one that the resizer changes was timed with no wire
    # (EST-0027): in the first round the nets changed here, and from here on
    # the resizer's, are estimated from their placement, every other net
    # keeps its extraction. The later rounds' splits serve scan enables,
    # which the modes hold constant, and keep the timing without wires:
    # there est::estimate_parasitic_net stopped with a segmentation fault
    # (in computeAverageCutResistance), in a session where the resizer had
    # not yet inserted a cell. The legalizer, which the resizer calls once
    # the parasitics have a source, is set up by a legalization that moves
    # nothing.
    if {$round == 1} {
      est::set_parasitics_src placement
      foreach net [concat $root_nets $launch_nets $split_nets] {
        est::estimate_parasitic_net [get_nets [string map {\\ ""} [$net getName]]]
      }
      sta::delays_invalid
    }
    eco_legalize $before_touch {}
    report_corner_slack $repair_corners $reports/5_eco_slack_touch_${round}_roots.txt
    puts "eco: touch-up, [expr {[llength $root_nets] / 2}] tree roots, [expr {[llength $launch_nets] / 2}] launch moves, [llength [lsearch -all -inline -regexp [lmap net $split_nets {$net getName}] {^eco_slew_split_}]] split buffers [string trim [exec cat $reports/5_eco_slack_touch_${round}_roots.txt]]"
    set_dont_use [get_lib_cells [hold_masters]]
    repair_design -slew_margin 10 -cap_margin 10 -verbose
    unset_dont_use [get_lib_cells [hold_masters]]
    set touch_clock [eco_clock_pin_slew 58.0]
    # Setup: a larger drive where slew costs the path, then Vt swaps; the
    # delay cells are kept from both, as in the main round
    set_dont_touch [get_cells -filter "ref_name =~ HB*"]
    set_dont_use [get_lib_cells [hold_masters]]
    repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,vt_swap" -repair_tns 100 -verbose
    unset_dont_use [get_lib_cells [hold_masters]]
    unset_dont_touch [get_cells -filter "ref_name =~ HB*"]
    report_corner_slack $repair_corners $reports/5_eco_slack_touch_${round}_setup.txt
    puts "eco: touch-up, after setup repair [string trim [exec cat $reports/5_eco_slack_touch_${round}_setup.txt]]"
    set touch_smaller [shrink_hold_cells]
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin \
      -max_buffer_percent $eco_hold_buffer_percent -verbose
    incr touch_smaller [shrink_hold_cells]
    report_corner_slack $repair_corners $reports/5_eco_slack_touch_${round}_hold.txt
    puts "eco: touch-up, after hold repair [string trim [exec cat $reports/5_eco_slack_touch_${round}_hold.txt]]"
    # Setup again for the paths that the delay cells cost, then hold again,
    # since the setup repair also sizes cells up (43 on the tenth pass,
    # with the Vt swaps alone asked for) and the hold repair keeps the
    # setup margin. On the tenth pass the hold repair above resized 46
    # cells and took FF hold from -24.8 ps to -41.3 ps (TNS -2,176 ps) on
    # the estimate, the second one left -41.5 ps (TNS -1,418 ps), and the
    # extraction -25.1 ps (runs/026)
    set_dont_touch [get_cells -filter "ref_name =~ HB*"]
    repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap" -repair_tns 100 -verbose
    unset_dont_touch [get_cells -filter "ref_name =~ HB*"]
    report_corner_slack $repair_corners $reports/5_eco_slack_touch_${round}_swaps.txt
    puts "eco: touch-up, after the Vt swaps [string trim [exec cat $reports/5_eco_slack_touch_${round}_swaps.txt]]"
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin \
      -max_buffer_percent $eco_hold_buffer_percent -verbose
    # Delay cells left in surplus by the earlier SRAM clocks and by this
    # last hold repair, one size smaller where setup still misses
    incr touch_smaller [shrink_hold_cells]
    report_corner_slack $repair_corners $reports/5_eco_slack_touch_${round}_final.txt
    puts "eco: touch-up, after hold repair again and smaller delay cells [string trim [exec cat $reports/5_eco_slack_touch_${round}_final.txt]]"
    eco_legalize $before_touch {}
    set named [dict create]
    dict for {name net} $touch_reroute {
      set found [$block_db findNet $name]
      if {$found ne "NULL"} {
        dict set named $name $found
      }
    }
    set touch_figures [eco_route_prepare $before_touch $named touch_up_$round $output_stem]
    set touch_up_figures [list sram_clock_buffers $sram_repeaters tree_roots [expr {[llength $root_nets] / 2}] \
      launch_moves [expr {[llength $launch_nets] / 2}] clock_pin_changes $touch_clock smaller_delay_cells $touch_smaller \
      vt_swaps [lindex $touch_figures 0] changed_cells [lindex $touch_figures 1] \
      rerouted_nets [lindex $touch_figures 2]]
  } message]
  if {$status} {
    set touch_up "failed: [string map {"\n" " "} $message]"
    puts "eco: TOUCH-UP ROUND $round FAILED, $input_stem stands: $message"
    foreach file [list $build_dir/${output_stem}_grt.odb.part $build_dir/${output_stem}_grt.odb] {
      file delete -force $file
    }
    eco_copy_result $input_stem $output_stem
  } else {
    # The session of the main round routes the database in detail
    set touch_up "routing"
  }
} else {
  eco_copy_result $input_stem $output_stem
}

# The round's outcome and figures, for the main round's session and the
# report (eco.tcl, eco_report.tcl)
set figures [list touch_up_$round $touch_up]
foreach {key value} $touch_up_figures {
  lappend figures touch_up_${round}_$key $value
}
set channel [open $reports/5_eco_touch_up_$round.txt w]
puts $channel $figures
close $channel
