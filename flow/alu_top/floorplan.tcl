# alu_top floorplan

set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc snap_down {value grid} {
  return [expr {($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block_db getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Die and core
# The bumps of a neighbouring stage meet bumps of the same net only when both counts are even.
if {$die_bumps_x % 2 != 0 || $die_bumps_y % 2 != 0} {
  error "floorplan: the die must span an even number of bump pitches each way, not $die_bumps_x x $die_bumps_y"
}
set die_width [expr {$die_bumps_x * $bump_pitch}]
set die_height [expr {$die_bumps_y * $bump_pitch}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
puts "floorplan: die $die_width x $die_height um, $die_bumps_x x $die_bumps_y bump pitches"

set core [$block_db getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_y1 [$core yMax]
set grid [to_dbu $macro_grid]

# Tiles
set tiles [instances_of $tile_master]
if {[llength $tiles] != 8} {
  error "floorplan: expected 8 instances of $tile_master, found [llength $tiles]"
}
set tile_master_db [[lindex $tiles 0] getMaster]
set tile_width [$tile_master_db getWidth]
set tile_height [$tile_master_db getHeight]

# Pick the column pitch: a whole number of M7 strap pitches, on the macro grid, leaving a channel
# between the channel limits. Both the pitch and half of it stay on the M7 track grid, so every
# strap lands on a track at the same offset in every column.
set m7_track [to_dbu 0.128]
set column_pitch 0
for {set pitch [snap_up [expr {$tile_width + [to_dbu $tile_channel_min]}] $grid]} \
    {$pitch <= $tile_width + [to_dbu $tile_channel_max]} {incr pitch $grid} {
  set straps_per_column [expr {($pitch + [to_dbu $m7_max_pitch] - 1) / [to_dbu $m7_max_pitch]}]
  if {$pitch % $straps_per_column == 0 && ($pitch / $straps_per_column) % $m7_track == 0} {
    set column_pitch $pitch
    set m7_pitch [expr {$pitch / $straps_per_column}]
    break
  }
}
if {$column_pitch == 0} {
  error "floorplan: no column pitch between [expr {$tile_width / $dbu + $tile_channel_min}] and [expr {$tile_width / $dbu + $tile_channel_max}] um is a whole number of M7 pitches"
}
set tile_channel [expr {$column_pitch - $tile_width}]
puts "floorplan: tile [expr {$tile_width / double($dbu)}] x [expr {$tile_height / double($dbu)}] um, column pitch [expr {$column_pitch / double($dbu)}] um, channel [expr {$tile_channel / double($dbu)}] um, M7 pitch [expr {$m7_pitch / double($dbu)}] um"

# Centre the four columns on the die
set tiles_span [expr {3 * $column_pitch + $tile_width}]
set tiles_x0 [snap_down [expr {([[$block_db getDieArea] xMax] - $tiles_span) / 2}] $grid]
set north_y [expr {$core_y0 + (($core_y1 - $tile_height - $core_y0) / [to_dbu 0.27]) * [to_dbu 0.27]}]
set south_y $core_y0

# Tile 2c sits in the north row with its pins on its south edge, tile 2c+1 below it mirrored.
foreach inst $tiles {
  if {![regexp $tile_pattern [$inst getName] -> index]} {
    error "floorplan: no tile index in [$inst getName]"
  }
  set column [expr {$index / 2}]
  set x [expr {$tiles_x0 + $column * $column_pitch}]
  if {$index % 2 == 0} {
    $inst setOrient R0
    $inst setLocation $x $north_y
  } else {
    $inst setOrient MX
    $inst setLocation $x $south_y
  }
  $inst setPlacementStatus FIRM
}

# The spine lies between the rows of tiles
set spine_y0 [expr {$south_y + $tile_height}]
set spine_y1 $north_y
puts "floorplan: spine from y [expr {$spine_y0 / double($dbu)}] to [expr {$spine_y1 / double($dbu)}] um"

# No cells in the channels between the tiles of a row. A channel is a few um wide and reaches the
# spine only through its own length, so logic placed there crowds its mouth: the first global route
# of the top overflowed at the south end of the middle channel, where the south pins' registers and
# buffers had been placed.
set channels {}
for {set column 0} {$column < 3} {incr column} {
  set channel_x0 [expr {$tiles_x0 + $column * $column_pitch + $tile_width}]
  set channel_x1 [expr {$tiles_x0 + ($column + 1) * $column_pitch}]
  lappend channels [list $channel_x0 $core_y0 $channel_x1 $spine_y0] [list $channel_x0 $spine_y1 $channel_x1 $core_y1]
}
foreach channel $channels {
  odb::dbBlockage_create $block_db {*}$channel
}

# Spine height
# About 2,100 signals run along the spine between columns 2 and 3: 1,280 bits of header and action data
# to every tile, and the 768 result bits of columns 0 to 2 on their way east. Across an SRAM only M6
# (0.064 um pitch) is free, and beside it M4 (0.048 um pitch) as well; M2 serves the cells. With 60% of
# these tracks usable for the bus, a spine of height H with a 46.8 um SRAM and 2 um keep-outs gives
#   0.6 * (H / 0.064 + (H - 50.8) / 0.048) >= 2100,  so H >= 125 um.
# Six bump pitches (300 um) leave about 200 um between the rows of tiles; four would leave 100 um.
set spine_min_height [to_dbu 125.0]
if {$spine_y1 - $spine_y0 < $spine_min_height} {
  error "floorplan: the spine is [expr {($spine_y1 - $spine_y0) / double($dbu)}] um high, the bus needs 125 um"
}

# SRAM pairs
# Macro k of memory 0 (MY, pins east) and macro k of memory 1 (R0, pins west) face each other across
# a gap for the merge and IR registers. Pair k holds bits 256k to 256k+255, so the pairs lie in bit
# order, each under the fifth of the tile span that uses its bits. Where a pair is wider than that
# fifth, the pairs are spread just enough to keep a keep-out between them.
set srams [instances_of $sram_master]
if {[llength $srams] != 10} {
  error "floorplan: expected 10 instances of $sram_master, found [llength $srams]"
}
set sram_master_db [[lindex $srams 0] getMaster]
set sram_width [$sram_master_db getWidth]
set sram_height [$sram_master_db getHeight]
set pair_gap [snap_up [to_dbu $sram_pair_gap] [to_dbu 0.054]]
set pair_width [expr {2 * $sram_width + $pair_gap}]
set pair_pitch [expr {max($tiles_span / 5, $pair_width + 2 * [to_dbu $macro_halo])}]
set pairs_x0 [expr {([[$block_db getDieArea] xMax] - 5 * $pair_pitch) / 2}]
if {$pairs_x0 - $core_x0 < [to_dbu $bank_width]} {
  error "floorplan: the SRAM pairs leave [expr {($pairs_x0 - $core_x0) / double($dbu)}] um at the ends of the spine, the banks need $bank_width um"
}
set sram_y [snap_down [expr {($spine_y0 + $spine_y1 - $sram_height) / 2}] [to_dbu 2.16]]

foreach inst $srams {
  if {![regexp $sram_pattern [$inst getName] -> memory macro]} {
    error "floorplan: no memory and macro index in [$inst getName]"
  }
  set centre [expr {$pairs_x0 + (2 * $macro + 1) * $pair_pitch / 2}]
  if {$memory == 0} {
    $inst setOrient MY
    set x [expr {$centre - $pair_gap / 2 - $sram_width}]
  } else {
    $inst setOrient R0
    set x [expr {$centre + $pair_gap / 2}]
  }
  $inst setLocation [snap_down $x [to_dbu 0.054]] $sram_y
  $inst setPlacementStatus FIRM
}

# Keep logic out of the narrow channels between the backs of neighbouring pairs. Cells there would
# crowd the mouths of the channels, where the bus already runs on M4 and M6 only.
set sram_boxes {}
foreach inst $srams {
  lappend sram_boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
}
set sram_boxes [lsort -integer -index 0 $sram_boxes]
for {set index 1} {$index < [llength $sram_boxes]} {incr index} {
  set west_edge [lindex $sram_boxes [expr {$index - 1}] 1]
  set east_edge [lindex $sram_boxes $index 0]
  if {$east_edge - $west_edge < $pair_gap} {
    set blockage [odb::dbBlockage_create $block_db $west_edge $sram_y $east_edge [expr {$sram_y + $sram_height}]]
    $blockage setSoft
  }
}

# Banks at the ends of the spine
# Fence the input bank at the west end and the output bank at the east end, beside their pins.
# Other cells, repair buffers among them, stay outside the fences.
proc fence_bank {name patterns x0 x1} {
  set region [odb::dbRegion_create $::block_db $name]
  odb::dbBox_create $region $x0 [expr {$::spine_y0 + [to_dbu $::macro_halo]}] $x1 [expr {$::spine_y1 - [to_dbu $::macro_halo]}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$::block_db getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "floorplan: no instance for the $name fence matches $patterns"
  }
  puts "floorplan: $count instances in the $name fence"
}
fence_bank input_bank $input_bank $core_x0 [expr {$pairs_x0 - [to_dbu $macro_halo]}]
fence_bank output_bank $output_bank [expr {$pairs_x0 + 5 * $pair_pitch + [to_dbu $macro_halo]}] [$core xMax]

# Rows and taps
set tap [cell_name TAPCELL [lindex $vt_flavours 0]]
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap \
  -endcap_master $tap \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Take the rows out of the channels, with their taps and end caps, which
# would otherwise stand in the channels' blockages
proc inside_channel {box} {
  foreach channel $::channels {
    lassign $channel x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}
set removed_rows 0
set removed_cells 0
foreach inst [$block_db getInsts] {
  if {![[$inst getMaster] isBlock] && [inside_channel [$inst getBBox]]} {
    odb::dbInst_destroy $inst
    incr removed_cells
  }
}
foreach row [$block_db getRows] {
  if {[inside_channel [$row getBBox]]} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
puts "floorplan: took $removed_rows rows and $removed_cells taps and end caps out of the channels"

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

# Pins
# Place each bus by bit along its edge, alternating between two layers. On the south edge the pins
# use free M7 tracks, since M7 is the only signal layer above the tiles.
proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$::block_db getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group $bterm
      }
    }
    foreach bterm [lsort -command compare_bits $group] {
      lappend found $bterm
    }
  }
  return $found
}

proc compare_bits {a b} {
  set name_a [$a getName]
  set name_b [$b getName]
  set bit_a -1
  set bit_b -1
  regexp {^(.*)\[(\d+)\]$} $name_a -> name_a bit_a
  regexp {^(.*)\[(\d+)\]$} $name_b -> name_b bit_b
  if {$name_a ne $name_b} {
    return [string compare $name_a $name_b]
  }
  return [expr {$bit_a - $bit_b}]
}

proc track_near {layer_name position} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set tracks [$::block_db findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$tracks getGridY]
  } else {
    set positions [$tracks getGridX]
  }
  set best [lindex $positions 0]
  foreach candidate $positions {
    if {abs($candidate - $position) < abs($best - $position)} {
      set best $candidate
    }
  }
  return $best
}

proc place_side_pins {ports side layers from to} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set step [expr {double($to - $from) / $count}]
  set die [$::block_db getDieArea]
  set depth [expr {$::pin_depth * $::dbu}]
  set index 0
  foreach bterm $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [[[ord::get_db_tech] findLayer $layer] getWidth]
    set along [track_near $layer [expr {round($from + ($index + 0.5) * $step)}]]
    if {$side eq "west"} {
      set x [expr {[$die xMin] + $depth / 2}]
    } else {
      set x [expr {[$die xMax] - $depth / 2}]
    }
    place_pin -pin_name [$bterm getName] -layer $layer \
      -location [list [expr {$x / double($::dbu)}] [expr {$along / double($::dbu)}]] \
      -pin_size [list $::pin_depth [expr {$width / double($::dbu)}]] -placed_status
    incr index
  }
}

# Header in and match results, west edge
set spine_pin_y0 [expr {$spine_y0 + [to_dbu 2.0]}]
set spine_pin_y1 [expr {$spine_y1 - [to_dbu 2.0]}]
place_side_pins [ports_matching {hdr_in_valid hdr_in_data* match_hit0 match_addr0* match_hit1 match_addr1* match_adata*}] \
  west {M4 M6} $spine_pin_y0 $spine_pin_y1

# Header out, east edge
place_side_pins [ports_matching {hdr_out_valid hdr_out_data*}] east {M4 M6} $spine_pin_y0 $spine_pin_y1

# South edge
# M7 tracks that the power straps leave free, keeping one track clear each side of a strap.
proc free_m7_tracks {} {
  set layer [[ord::get_db_tech] findLayer M7]
  set clearance [expr {[$layer getPitch] + [$layer getWidth] / 2}]
  set blocked {}
  foreach net_name {VDD VSS} {
    foreach swire [[$::block_db findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
          continue
        }
        lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
  }
  set free {}
  foreach x [[$::block_db findTrackGrid $layer] getGridX] {
    set clear 1
    foreach range $blocked {
      if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $x
    }
  }
  return $free
}

proc place_south_pins {ports tracks} {
  set width [[[ord::get_db_tech] findLayer M7] getWidth]
  set y [expr {[[$::block_db getDieArea] yMin] + $::pin_depth * $::dbu / 2}]
  if {[llength $ports] > [llength $tracks]} {
    error "floorplan: [llength $ports] south pins, but only [llength $tracks] free M7 tracks"
  }
  foreach bterm $ports x [lrange $tracks 0 [expr {[llength $ports] - 1}]] {
    place_pin -pin_name [$bterm getName] -layer M7 \
      -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
      -pin_size [list [expr {$width / double($::dbu)}] $::pin_depth] -placed_status
  }
}

# Every eighth free M7 track carries a pin, so that each pin's net can run north on M7 over the
# south tiles to the spine beside free tracks. Clocks and resets take the tracks nearest the centre,
# the AXI pins run west from there, and the BIST and scan pins run east.
set centre_x [expr {[[$block_db getDieArea] xMax] / 2}]
set free [free_m7_tracks]
set west_tracks {}
set east_tracks {}
foreach x $free {
  if {$x < $centre_x} {
    set west_tracks [linsert $west_tracks 0 $x]
  } else {
    lappend east_tracks $x
  }
}
proc every_eighth {tracks} {
  set picked {}
  for {set index 0} {$index < [llength $tracks]} {incr index 8} {
    lappend picked [lindex $tracks $index]
  }
  return $picked
}
set west_tracks [every_eighth $west_tracks]
set east_tracks [every_eighth $east_tracks]

place_south_pins [ports_matching {clk rst_n}] [lrange $west_tracks 0 1]
place_south_pins [ports_matching {axi_clk axi_rst_n}] [lrange $east_tracks 0 1]
place_south_pins [ports_matching {axi_aw* axi_w* axi_b* axi_ar* axi_rvalid axi_rready axi_rdata* axi_rresp*}] [lrange $west_tracks 2 end]
place_south_pins [ports_matching {mbist_* scan_en scan_mode scan_in* scan_out*}] [lrange $east_tracks 2 end]

# Every port must have a place
set unplaced {}
foreach bterm [$block_db getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: [llength $unplaced] ports have no place, such as [lrange $unplaced 0 4]"
}

# Feed points for the IR runs of the top and the tile
set feed_dir $build_dir
source [file join [file dirname [info script]] ir_feeds.tcl]
