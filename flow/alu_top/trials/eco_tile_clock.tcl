# Trial, outside the build: this file ran as flow/alu_top/eco_tile_clock.tcl,
# sourced by the main round of eco.tcl, at commit 42e88ba
# (make build/alu_top/5_eco.odb NUM_THREADS=12, runs/032).
# Top ECO: the tiles' clock pins
# Sourced by eco.tcl (main round), after route_clock_balance.tcl and
# eco_fanout.tcl, whose procedures it uses.
#
# The project's port-skew check (scripts/port_skew.tcl) on the eleventh
# pass's final netlists and extraction (runs/030) put the tiles' registers,
# mean at SS, against the top registers that feed them (input) and take
# their results (output), with a window of 41.7 ps:
#
#   tile  clock pin: arrival  slew   tile mean  feeding / taking   outside
#   0     gr_leaf_split_9     582.3  14.0  728.0   708.0 / 731.8          0
#   1     delaynet_43_clk     582.3 195.0  753.4   708.8 / 725.5        899
#   2     delaynet_14_clk     559.5  86.5  721.4   712.7 / 735.3          0
#   3     delaynet_43_clk     553.9 121.2  719.9   712.9 / 720.6          0
#   4     gr_leaf_split_13    552.5  34.5  704.9   696.7 / 728.1          0
#   5     delaynet_2_clk      581.7  48.9  736.4   695.9 / 722.4        512
#   6     gr_leaf_split_13    552.1  33.7  704.4   696.1 / 730.8          0
#   7     gr_leaf_split_16    575.5  12.5  721.2   695.7 / 726.5          1
#
# A tile's registers lie from 12.6 ps before to 17.6 ps after its mean, so
# tile 1 is inside the window on both sides only between 61 and 20 ps
# earlier, and tile 5 between 47 and 16 ps earlier. The flow's own timing
# of a tile adds its view's clock latency, taken at an ideal clock pin, to
# the pin's arrival, and so missed that tile 1's registers come about 27 ps
# later than that at 195 ps of slew (tile 0 at 14 ps is the reference).
#
# - Tile 1 shares delaybuf_43_clk with tile 3 and a memory's clock gate, at
#   the end of about 150 um of wire. It gets a BUFx16f of its own beside
#   that buffer, on the same net, so that the long wire to its pin has a
#   driver of its own.
# - Tile 5 hangs alone on delaybuf_2_clk, one step of the delay chain below
#   delaynet_1_clk (34.4 ps at SS). The step is removed and the pin moves
#   onto delaynet_1_clk.
# - Tile 7 hangs on delaynet_1_clk too, behind gr_leaf_split_16, 1 register
#   outside the window: that buffer becomes the SLVT flavour of its size,
#   which leaves its footprint and wires, for the load that tile 5 adds.
#
# These edits did not reach their aim (runs/032). The ECO's incremental
# global route laid the changed clock nets on M2 and M3 (the route stage's
# clock nets use M4 and up), and once extracted tile 1's pin came 629.3 ps
# at SS with 242.8 ps of slew (81 ps of wire from its buffer), tile 5's
# 570.6 ps with 121.0 ps and tile 7's 601.4 ps: the port-skew check put
# tiles 1, 5 and 7 at 802.1, 735.9 and 747.7 ps against 753.4, 736.4 and
# 721.2 ps before. The flow no longer runs them.
#
# Each edit checks the database that it was written for; a database whose
# tree differs stops the stage.

proc eco_tile_term {index} {
  foreach inst [$::block_db getInsts] {
    if {[[$inst getMaster] getName] eq $::tile_master && [string map {\\ ""} [$inst getName]] eq "g_tile\[$index\].u_tile"} {
      return [$inst findITerm clk]
    }
  }
  error "eco: tile clock, no tile $index"
}

proc eco_tile_expect {term net_name driver_name} {
  set net [$term getNet]
  set driver [eco_clock_driver $term]
  if {$net eq "NULL" || [$net getName] ne $net_name || $driver eq "" || [$driver getName] ne $driver_name} {
    error "eco: tile clock, [gr_pin_name $term] is not on $net_name behind $driver_name: this database's tree differs from the one that these edits were written for"
  }
  return $net
}

proc eco_tile_clock_edits {} {
  # Returns the nets to route again
  set nets {}
  # Tile 1
  set term [eco_tile_term 1]
  set net [eco_tile_expect $term delaynet_43_clk delaybuf_43_clk]
  set driver [eco_clock_driver $term]
  lassign [$driver getLocation] x y
  eco_fanout_insert $net [list $term] BUFx16f [expr {$x / double($::dbu) + 2.0}] [expr {$y / double($::dbu)}] eco_tile_clock_1
  lappend nets $net [$term getNet]
  # Tile 5
  set term [eco_tile_term 5]
  set net [eco_tile_expect $term delaynet_2_clk delaybuf_2_clk]
  set step [eco_clock_driver $term]
  if {[llength [$net getITerms]] != 2} {
    error "eco: tile clock, delaynet_2_clk has other loads than tile 5"
  }
  set upper [[eco_input_term $step] getNet]
  if {[$upper getName] ne "delaynet_1_clk"} {
    error "eco: tile clock, delaybuf_2_clk is fed from [$upper getName], not delaynet_1_clk"
  }
  eco_remove_buffer $step
  if {[$term getNet] eq "NULL" || [[eco_clock_driver $term] getName] ne "delaybuf_1_clk"} {
    error "eco: tile clock, tile 5 is not behind delaybuf_1_clk after the step's removal"
  }
  lappend nets [$term getNet]
  # Tile 7
  set term [eco_tile_term 7]
  eco_tile_expect $term gr_leaf_split_net_16 gr_leaf_split_16
  set split [get_cells gr_leaf_split_16]
  if {[get_property $split ref_name] ne [cell_name BUFx12 LVT]} {
    error "eco: tile clock, gr_leaf_split_16 is [get_property $split ref_name]"
  }
  replace_cell $split [cell_name BUFx12 SLVT]
  foreach index {1 5 7} {
    set term [eco_tile_term $index]
    set pin [gr_pin_name $term]
    puts [format "eco: tile clock, %s on %s behind %s, %.1f ps of slew at SS (estimate)" $pin \
      [[$term getNet] getName] [[eco_clock_driver $term] getName] \
      [get_property [get_pins $pin] slew_max]]
  }
  return $nets
}
