# Tile floorplan

set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]

# Size the core from the cell area after the scan swap, with the die at two
# to one: solve (aspect h - 2 m)(h - 2 m) = core area for the die height h
set cell_area 0.0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_target [expr {$cell_area / $core_utilization}]
set m $core_margin
set a $aspect_ratio
set exact_height [expr {(2 * $m * ($a + 1) + sqrt(pow(2 * $m * ($a + 1), 2) - 4 * $a * (4 * $m * $m - $core_target))) / (2 * $a)}]
set rows [expr {int(round(($exact_height - 2 * $m) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_target / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cell area %.1f um2, core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um" \
  $cell_area $core_width $core_height $rows $sites $die_width $die_height]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Taps and end caps
set tap [cell_name TAPCELL [lindex $vt_flavours 0]]
tapcell -distance $tap_distance -tapcell_master $tap -endcap_master $tap

# Power grid
source flow/alu_tile/pdn.tcl

# Pin order along the south edge, west to east: bit slices 0 to 15, then the
# instruction, clock and scan enable pins, then bit slices 16 to 31. Each bit
# slice holds bit b of every container word, action-data word and result word.
set slice_buses {in_cont in_adata out_result}
set slices {}
set scan_pins {}
set single {}
set bussed {}
foreach bterm [$block_db getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![regexp {^([a-z_]+)\[([0-9]+)\]$} $name -> bus index]} {
    lappend single $name
  } elseif {$bus in $slice_buses} {
    set key [format "%02d %d %03d" [expr {$index % 32}] [lsearch $slice_buses $bus] [expr {$index / 32}]]
    lappend slices [list $key $name]
  } elseif {$bus in [list $scan_in_port $scan_out_port]} {
    lappend scan_pins [list $index $name]
  } else {
    lappend bussed [list $bus $index $name]
  }
}

# Put clk and clk_en at the exact middle of the instruction pins
set bussed [lmap pin [lsort -index 0 [lsort -integer -index 1 $bussed]] {lindex $pin 2}]
set half [expr {[llength $bussed] / 2}]
set centre [concat [lrange $bussed 0 [expr {$half - 1}]] [lsort $single] [lrange $bussed $half end]]

set slices [lmap pin [lsort -index 0 $slices] {lindex $pin 1}]
set half [expr {[llength $slices] / 2}]
set order [concat [lrange $slices 0 [expr {$half - 1}]] $centre [lrange $slices $half end]]

# Put chain i's scan pins at the centre of the quarter of the width that its
# flops take after the stitch, in and out side by side
foreach pin [lsort -integer -index 0 $scan_pins] {
  lassign $pin index name
  lappend scan_by_chain($index) $name
}
set shift 0
set chains [array size scan_by_chain]
foreach chain [lsort -integer [array names scan_by_chain]] {
  set at [expr {int(round(([llength $order] - $shift) * (2 * $chain + 1) / (2.0 * $chains))) + $shift}]
  set order [linsert $order $at {*}[lsort $scan_by_chain($chain)]]
  incr shift [llength $scan_by_chain($chain)]
}

# Free tracks: keep pins off the vertical supply straps and their via stacks
set keepout [expr {round($pin_keepout * $dbu)}]
set blocked {}
foreach net_name {VDD VSS} {
  foreach swire [[$block_db findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getDY] <= [$box getDX]} {
        continue
      }
      lappend blocked [list [expr {[$box xMin] - $keepout}] [expr {[$box xMax] + $keepout}]]
    }
  }
}
set low [expr {round($core_margin * $dbu)}]
set high [expr {round(($die_width - $core_margin) * $dbu)}]
foreach layer_name $pin_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set free($layer_name) {}
  set half_width [expr {[$layer getWidth] / 2}]
  foreach x [[$block_db findTrackGrid $layer] getGridX] {
    if {$x < $low || $x > $high} {
      continue
    }
    set clear 1
    foreach range $blocked {
      if {$x + $half_width > [lindex $range 0] && $x - $half_width < [lindex $range 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free($layer_name) $x
    }
  }
  set width($layer_name) [$layer getWidth]
  set gap($layer_name) [expr {2 * [$layer getPitchX]}]
  set last($layer_name) -1000000
  set next($layer_name) 0
}

# Spread the pins evenly in that order, west to east, each on the layer whose
# next free track comes first, with one free track at least between two pins
# on the same layer
set pin_length 0.2
set previous -1
set count [llength $order]
set spacing [expr {double($high - $low) / $count}]
set pin_x [dict create]
for {set k 0} {$k < $count} {incr k} {
  set name [lindex $order $k]
  set target [expr {$low + ($k + 0.5) * $spacing}]
  set best ""
  foreach layer_name $pin_layers {
    set floor [expr {max($last($layer_name) + $gap($layer_name), $previous + 1, $target - $spacing)}]
    set tracks $free($layer_name)
    set i $next($layer_name)
    while {$i < [llength $tracks] && [lindex $tracks $i] < $floor} {
      incr i
    }
    if {$i < [llength $tracks] && ($best eq "" || [lindex $tracks $i] < [lindex $best 1])} {
      set best [list $layer_name [lindex $tracks $i] $i]
    }
  }
  if {$best eq ""} {
    error "floorplan: no free track left for $name"
  }
  lassign $best layer_name x i
  set previous $x
  set last($layer_name) $x
  set next($layer_name) [expr {$i + 1}]
  dict set pin_x $name $x
  place_pin -pin_name $name -layer $layer_name \
    -location [list [expr {double($x) / $dbu}] [expr {$pin_length / 2}]] \
    -pin_size [list [expr {double($width($layer_name)) / $dbu}] $pin_length] \
    -force_to_die_boundary
}
puts "floorplan: placed $count pins on the south edge"

# Mark the clock pin as such for the abstract
[$block_db findBTerm clk] setSigType CLOCK

# Fix the root clock gate right behind the clock pin, in the first row and
# clear of the taps there
set site_dbu [expr {round($site_width * $dbu)}]
set bottom [[$block_db getCoreArea] yMin]
set first_row ""
foreach row [$block_db getRows] {
  if {[[$row getBBox] yMin] == $bottom} {
    set first_row $row
  }
}
set clock_net [[$block_db findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gate_width [[$gate getMaster] getWidth]
  set x [expr {[dict get $pin_x clk] - $gate_width / 2}]
  set x [expr {$low + ($x - $low) / $site_dbu * $site_dbu}]
  set taken 1
  while {$taken} {
    set taken 0
    foreach inst [$block_db getInsts] {
      if {![$inst isPlaced] || $inst eq $gate} {
        continue
      }
      set box [$inst getBBox]
      if {[$box yMin] == $bottom && [$box xMin] < $x + $gate_width && [$box xMax] > $x} {
        set x [$box xMax]
        set taken 1
      }
    }
  }
  $gate setOrient [$first_row getOrient]
  $gate setLocation $x $bottom
  $gate setPlacementStatus FIRM
  puts "floorplan: root clock gate [$gate getName] at [expr {double($x) / $dbu}] um"
}
