# Top ECO settings

# Repair on the routed top is left out of this pass. Setup repair on the
# top's global-route parasitics ran for over 20 minutes on about 2,500
# endpoints into the far tiles without converging (runs/008), and the top's
# misses come from the clock tree's spread between branches, which repair
# can't mend: the input bank's registers sit about 150 ps before the mean
# arrival that the port budgets count from.
set eco_repair 0

# Wires over the tile's open strip
# The tile's abstract covers M1 to M6 only up to 48.419 um of its 48.87 um
# height: the strip above holds its last row's supply rails, which the
# abstract leaves out. The top routed signals across that strip, between
# the south and north pin edges and the tiles (2.16 um from the die's edge),
# and the sign-off LVS of runs/013 found two of them shorted to the tile.
# Each open strip gets routing obstructions on M1 to M6, and every signal
# net with a wire or via there is taken out and routed again in detail.
set strip_layers {M1 M2 M3 M4 M5 M6}
set block_db [ord::get_db_block]
set tech_db [[ord::get_db] getTech]
set tile [[ord::get_db] findMaster $tile_master]
set obstruction_top 0
set obstruction_bottom [$tile getHeight]
foreach box [$tile getObstructions] {
  if {[[$box getTechLayer] getName] in $strip_layers} {
    set obstruction_top [expr {max($obstruction_top, [$box yMax])}]
    set obstruction_bottom [expr {min($obstruction_bottom, [$box yMin])}]
  }
}
set strips {}
foreach inst [$block_db getInsts] {
  if {[$inst getMaster] ne $tile} {
    continue
  }
  set box [$inst getBBox]
  set height [$tile getHeight]
  # Open bands of the master, bottom and top, mirrored for MX tiles
  set bands {}
  if {$obstruction_bottom > 0} {
    lappend bands [list 0 $obstruction_bottom]
  }
  if {$obstruction_top < $height} {
    lappend bands [list $obstruction_top $height]
  }
  foreach band $bands {
    lassign $band low high
    switch [$inst getOrient] {
      R0 - MY {
        lappend strips [list [$box xMin] [expr {[$box yMin] + $low}] [$box xMax] [expr {[$box yMin] + $high}]]
      }
      MX - R180 {
        lappend strips [list [$box xMin] [expr {[$box yMax] - $high}] [$box xMax] [expr {[$box yMax] - $low}]]
      }
      default {
        error "eco: tile [$inst getName] has orientation [$inst getOrient]"
      }
    }
  }
}
set dbu [$block_db getDbUnitsPerMicron]
puts "eco: [llength $strips] open tile strips, [format %.3f [expr {($obstruction_top) / double($dbu)}]] to [format %.3f [expr {[$tile getHeight] / double($dbu)}]] um of the master"
if {[llength $strips] == 0} {
  error "eco: the tile's abstract leaves no open strip; take this step out"
}
foreach strip $strips {
  lassign $strip x0 y0 x1 y1
  foreach layer $strip_layers {
    odb::dbObstruction_create $block_db [$tech_db findLayer $layer] $x0 $y0 $x1 $y1
  }
}
proc over_strip {shape} {
  foreach strip $::strips {
    lassign $strip x0 y0 x1 y1
    if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
      return 1
    }
  }
  return 0
}
set strip_nets {}
foreach net [$block_db getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin $wire
  set hit 0
  while {!$hit && [$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set layer [odb::dbWirePathShape_layer_get $path_shape]
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$layer getName] in $strip_layers && [over_strip $shape]} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    lappend strip_nets $net
  }
}
puts "eco: [llength $strip_nets] signal nets have wires over the open strips"
if {[llength $strip_nets] > 0} {
  foreach net $strip_nets {
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  if {![design_is_routed]} {
    error "eco: some nets are not routed after the strip repair"
  }
  # Check that no wire is left over a strip
  set left 0
  foreach net $strip_nets {
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set layer [odb::dbWirePathShape_layer_get $path_shape]
        if {[$layer getName] in $strip_layers && [over_strip [odb::dbWirePathShape_shape_get $path_shape]]} {
          incr left
        }
      }
    }
  }
  puts "eco: strip repair: [llength $strip_nets] nets routed again, $violations router violations, $left shapes left over the strips"
  if {$left > 0} {
    error "eco: $left wire shapes are still over the open strips"
  }
  write_db $build_dir/5_eco.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/5_eco.spef
  foreach corner $repair_corners {
    read_spef -corner $corner $build_dir/5_eco.spef
  }
  report_corner_slack $repair_corners $reports/5_eco_slack.txt
  set channel [open $reports/5_eco.txt w]
  puts $channel "changed_cells 0"
  puts $channel "strip_nets [llength $strip_nets]"
  puts $channel "router_violations $violations"
  close $channel
  foreach file {5_eco_slack 5_eco} {
    puts "eco: [string trim [exec cat $reports/$file.txt]]"
  }
  exit
}
