# Top routing settings

# The first route after the tree left 53 units of overflow at the south end
# of the middle channel (runs/008). The channels now hold no cells and the
# south pins are spread, so no overflow is expected; the overflow is still
# allowed, with ten extra passes, so that the stage reports it, and a route
# with overflow is stopped by hand before detailed routing.
set global_route_options {-allow_congestion -congestion_iterations 10}

# Keep less of M3, M5 and M7 back for the detailed router. With the
# reserves of setup.tcl (0.3, 0.1, 0.1), global routing of the fifth pass
# left 1,438 units of overflow after ten extra iterations, 93% of it on the
# vertical layers and all of it within 80 um of the channel between columns
# 2 and 3, at both tile pin edges, with at most 4 units a gcell; at 0.2,
# 0.05 and 0.05 it left 303. A global route of the same clock-tree database
# at 0.1, 0 and 0 had none (runs/019).
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M5 0.0
set_global_routing_layer_adjustment M7 0.0

# Setup repair at global route is left out in this pass. It ran for over
# 20 minutes on 2,483 endpoints into the far tiles (-392 ps on global-route
# parasitics) without closing them (runs/008).
set repair_setup_at_global_route 0

# Slew and capacitance are repaired at global route, with the margins of the
# common script: the pass without it (runs/012) left 1,067 slew misses at
# global route, the worst 967 ps at a spine gate's test enable, for sign-off
# to report. The repair took 11 minutes there (1,195 slew and 8 capacitance
# misses) and asks for a second global route of about 13 minutes.
#
# Hold repair at global route is on again. In runs/012 it closed all but 5
# of 480 endpoints with 146 buffers and then added about one buffer an
# iteration with no gain, until its buffer limit (0.3% of the instances,
# 201 buffers) stopped it with RSZ-0060, which the common script now takes
# as the end of the repair. Without it the third pass ended with hold
# misses of -66.3 ps at the fast corner (runs/014).
set repair_design_at_global_route 1
set repair_hold_at_global_route 1
# The repairs at global route work on global-route parasitics (the
# default). On the fourth pass, with the transition limit on the tiles'
# pins and no wire-length limit at placement, slew repair there ran for 65
# minutes in its first iteration, each repeater that it made routing the
# changed nets again, and was stopped; with slew repair on placement
# parasitics (2 minutes, 193 buffers), hold repair on global-route
# parasitics stopped the stage with a segmentation fault in the router's
# incremental update (GlobalRouter::addDirtyNet); with both on placement
# parasitics, 3,481 slew misses were left and hold repair saw 6,305 misses
# where global-route parasitics had 524 (runs/017). The wire-length limit
# at placement (setup.tcl) leaves slew repair here few nets.
set repair_parasitics global_routing
# Hold repair at global route may place up to 2% of the instances as
# buffers. At 0.3% the sixth pass's repair stopped at its limit of 250
# (RSZ-0060) with -23.3 ps left at the fast corner, still gaining (-92.1 ps
# before it, runs/020); at 1% the seventh pass's stopped after 904 buffers on
# 3,023 endpoints, its total still falling (runs/021).
set hold_repair_options {-max_buffer_percent 2.0}

# Balance the clock branches and the tiles again on the first global
# route's parasitics (clock_balance.tcl), in up to three rounds with a
# window of 12 ps, half a delay buffer's step; then read the constraints
# again, so that the port budgets' reference register is the one nearest
# the mean arrival on these parasitics. The tree stage balanced them on a
# placement estimate of the clock wires; the sixth pass's global route
# showed the free-running branch 97 ps late and the SRAM branches 55 ps
# early and 40 ps late against that estimate (runs/020).
source flow/alu_top/clock_balance.tcl
source flow/alu_top/route_clock_balance.tcl
proc after_global_route {} {
  # The tree stage keeps the clock gates from repair (set_dont_touch); the
  # balance here moves and delays them
  unset_dont_touch [get_cells -filter "ref_name =~ ICG*"]
  set ::block_db [ord::get_db_block]
  set ::dbu [$::block_db getDbUnitsPerMicron]
  set split [gr_split_slow_leaves 70.0 3]
  puts "route: $split clock nets split for slew"
  balance_at_global_route 3 12.0
  read_sdc $::sdc_file
  estimate_parasitics -global_routing
  report_clock_arrivals $::repair_corners $::reports/5_clock_tree_balanced.txt
  puts "route: after the clock balance [string trim [exec cat $::reports/5_clock_tree_balanced.txt]]"
}

# Take out the hold delay cells that paths with a setup miss don't need.
# Hold repair after the tree works on both corners at once, and on the
# fourth pass's tree it had left 9,087 delay cells, two HB4xp67 on some
# header inputs where one served: 109.4 ps of hold slack was left at the
# fast corner, and the slow corner's setup missed by 127.3 ps. On each
# chain of delay cells that ends in a setup miss, the cell whose removal
# keeps the most delay under the hold slack less a margin goes, one a
# chain a round; hold repair at global route then mends what is left.
# The estimate of the clock-tree database: worst setup -127.3 to -90.9 ps,
# TNS -10.3 to -8.5 ns, worst hold -7.7 to -11.3 ps, 37 cells out.
set trim_margin_ps 20
proc trim_hold_cells {margin_ps rounds {parasitics placement}} {
  set block [ord::get_db_block]
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -$parasitics
    set heads [dict create]
    foreach cell [get_cells -filter "ref_name =~ HB*"] {
      set name [get_full_name $cell]
      set out [get_pins $name/Y]
      set in [get_pins $name/A]
      set setup [get_property $out slack_max]
      if {$setup eq "" || $setup >= 0} {
        continue
      }
      set hold [get_property $out slack_min]
      set delay 1e9
      foreach edge {rise fall} {
        set a [get_property $in arrival_min_$edge]
        set y [get_property $out arrival_min_$edge]
        if {$a ne "" && $y ne ""} {
          set delay [expr {min($delay, $y - $a)}]
        }
      }
      if {$delay > 1e8 || $hold - $delay < $margin_ps} {
        continue
      }
      # The chain's head: walk up through delay cells that drive only the next
      set head $name
      set inst [$block findInst $name]
      for {set i 0} {$i < 20} {incr i} {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set up [$driver getInst]
        if {![string match HB* [[$up getMaster] getName]] || [llength [[[$up findITerm Y] getNet] getITerms]] != 2} {
          break
        }
        set inst $up
        set head [$up getName]
      }
      if {![dict exists $heads $head] || [lindex [dict get $heads $head] 1] < $delay} {
        dict set heads $head [list $name $delay]
      }
    }
    set names {}
    dict for {head choice} $heads {
      lappend names [lindex $choice 0]
    }
    # remove_buffers with no names would take out every buffer
    if {[llength $names] == 0} {
      break
    }
    remove_buffers {*}$names
    incr total [llength $names]
    puts "route: round $round took out [llength $names] hold delay cells"
  }
  return $total
}
puts "route: [trim_hold_cells $trim_margin_ps 3] hold delay cells taken out ahead of global routing"

# Routing obstructions over the tile's open strips, ahead of global routing,
# so that neither router puts a signal there (tile_strips.tcl). The third
# pass made them only in the ECO stage, which took out and routed again the
# 28 nets that crossed the strips (3,099 s).
source flow/alu_top/tile_strips.tcl
block_tile_strips [tile_open_strips]

# Trim the delay cells again after hold repair at global route, on its
# parasitics. On the seventh pass's global route, match_adata[100] reached
# its register through two HB4xp67 cells of 182.0 and 223.2 ps at the slow
# corner (setup -141.6 ps), while the input next to it met hold at the slow
# corner by 36.7 ps with one (runs/021). One round: the full global route
# after the repairs routes the changed nets.
proc after_global_route_repair {} {
  puts "route: [trim_hold_cells $::trim_margin_ps 1 global_routing] hold delay cells taken out after hold repair"
}
