# alu_top feed points for the IR runs

# Read the database named by FEED_DB when run on its own, and write beside it
if {![info exists feed_dir]} {
  source flow/common/config.tcl
  source flow/alu_top/setup.tcl
  read_db $::env(FEED_DB)
  set feed_dir [file dirname $::env(FEED_DB)]
}
set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]

# Collect the straps once, by net and layer
foreach net_name {VDD VSS} {
  foreach layer_name {M7 M9} {
    set strap_boxes($net_name,$layer_name) {}
  }
  foreach swire [[$block_db findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer_name [[$box getTechLayer] getName]
      if {$layer_name in {M7 M9}} {
        lappend strap_boxes($net_name,$layer_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Feed the bumps
# Bump (i, j) is centred at (25 + 50i, 25 + 50j) um and is VDD where i + j is even. Its feed points lie
# on the M9 straps of its own net under its 16 um pad, one at the strap's centre line every 4 um.
set die [$block_db getDieArea]
set columns [expr {round(([$die xMax] - [$die xMin]) / ($bump_pitch * $dbu))}]
set rows [expr {round(([$die yMax] - [$die yMin]) / ($bump_pitch * $dbu))}]
set half_pad [expr {round($bump_pad * $dbu / 2)}]
set points(VDD) {}
set points(VSS) {}
set bare {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set net_name [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    set centre_x [expr {round(($bump_pitch / 2 + $i * $bump_pitch) * $dbu)}]
    set centre_y [expr {round(($bump_pitch / 2 + $j * $bump_pitch) * $dbu)}]
    set count 0
    foreach strap $strap_boxes($net_name,M9) {
      lassign $strap x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      if {$x < $centre_x - $half_pad || $x > $centre_x + $half_pad} {
        continue
      }
      for {set y [expr {$centre_y - $half_pad + 2000}]} {$y < $centre_y + $half_pad} {incr y 4000} {
        if {$y >= $y0 && $y <= $y1} {
          lappend points($net_name) [list $x $y]
          incr count
        }
      }
    }
    if {$count == 0} {
      lappend bare "($i, $j) $net_name"
    }
  }
}
if {[llength $bare] > 0} {
  error "ir_feeds: no M9 strap of the bump's own net under the pad of bumps [join $bare {, }]"
}

set out [open [file join $feed_dir power_sources.toml] w]
puts $out "# Feed points of the package bumps on the M9 straps under their pads, written by flow/alu_top/ir_feeds.tcl"
puts $out "\[power\]"
foreach net_name {VDD VSS} {
  set items {}
  foreach point $points($net_name) {
    lassign $point x y
    lappend items [format {["M9", %.3f, %.3f]} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  puts $out "sources.$net_name = \[\n  [join $items ",\n  "],\n\]"
}
close $out
puts "ir_feeds: [llength $points(VDD)] VDD and [llength $points(VSS)] VSS feed points for [expr {$columns * $rows}] bumps"

# Offsets of the M7 straps over each tile
# Every tile must see the same offsets, or one IR run of the tile cannot stand for all of them.
set reference {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} {
    continue
  }
  set box [$inst getBBox]
  set offsets {}
  foreach net_name {VDD VSS} {
    set net_offsets {}
    foreach strap $strap_boxes($net_name,M7) {
      lassign $strap x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      if {$x > [$box xMin] && $x < [$box xMax] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
        lappend net_offsets [expr {$x - [$box xMin]}]
      }
    }
    lappend offsets $net_name [lsort -integer -unique $net_offsets]
  }
  if {$reference eq ""} {
    set reference $offsets
  } elseif {$offsets ne $reference} {
    error "ir_feeds: the M7 straps over [$inst getName] lie at other offsets than over the first tile"
  }
}

set out [open [file join $feed_dir tile_m7_offsets.txt] w]
puts $out "# M7 straps of alu_top over every alu_tile, written by flow/alu_top/ir_feeds.tcl"
puts $out "# net, strap width and centre lines in um from the tile's west edge, the same for R0 and MX tiles"
foreach {net_name net_offsets} $reference {
  set values {}
  foreach offset $net_offsets {
    lappend values [format %.3f [expr {$offset / double($dbu)}]]
  }
  puts $out "$net_name [format %.3f $m7_width] [join $values { }]"
}
close $out
puts "ir_feeds: M7 offsets over the tiles, [join $reference { }]"
