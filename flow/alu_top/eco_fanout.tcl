# Top ECO: repeater trees of wide fanouts
# Sourced by eco.tcl (main round), after the slew repair.
#
# On the eleventh pass u_cfg_regs.command_table (at x 216 um, in the middle
# of the spine) selected between the two memories' read data for all 1,280
# staging bits along the spine, from x 63 to 440 um, through a tree that
# the placement's and the ECO's slew repairs had grown: seven repeaters in
# series to the east end, weak ones (BUFx2, BUFx3) driving up to 60 loads,
# and a last BUFx16f with 100 loads at 336.6 ps of slew. Its paths took
# 565 ps from the register's output to the mux inputs and missed setup by
# 92.8 ps at SS in sign-off (runs/030, runs/031).
#
# Here every cell output (other than a buffer's or a macro's) whose net
# reaches at least eco_fanout_min_loads loads through buffers, none of them
# a clock pin, gets a new tree in place of that one: the buffers are
# removed, the loads within eco_fanout_near_um of the driver stay on its
# net, and the others, on each side of the driver along x, fall into
# clusters of at most eco_fanout_leaf_loads neighbours, each behind a leaf
# buffer at its centre. The leaf buffers of each side hang on a chain of
# repeaters, one for every eco_fanout_segment_um of distance from the
# driver, each driving the leaves of its segment and the next repeater
# out. Hold delay cells are loads, not buffers, and stay where they are.
# The nearest repeaters, east and west, hang on the driver's own net; the
# first touch-up round gives that net a root buffer (eco_touch_up_roots.tcl),
# since on the extraction the driver carried both repeaters' wires.
# On the route stage's database of the eleventh pass this takes four
# trees: command_table's select and its complement (an inverter's output),
# read_address[4]'s staging read select, and the complement of
# g_merge[0].u_merge.hit0 (570 loads).

set eco_fanout_min_loads 512
set eco_fanout_near_um 15.0
set eco_fanout_leaf_loads 32
set eco_fanout_segment_um 60.0
set eco_fanout_leaf_cell BUFx6f
set eco_fanout_repeater_cell BUFx12f

proc eco_fanout_is_buffer {inst} {
  return [regexp {^BUFx[0-9]+f?_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName]]
}

proc eco_fanout_walk {net buffers_var loads_var} {
  # The buffers below a net, and the pins that they and the net drive
  upvar 1 $buffers_var buffers $loads_var loads
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[eco_fanout_is_buffer $inst]} {
      lappend buffers $inst
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [llength [$out getBTerms]] == 0} {
        eco_fanout_walk $out buffers loads
        continue
      }
      # A buffer that drives a port stays, and is a load here
      set buffers [lrange $buffers 0 end-1]
    }
    lappend loads $term
  }
}

proc eco_fanout_pin_name {term} {
  return "[string map {\\ ""} [[$term getInst] getName]]/[[$term getMTerm] getName]"
}

proc eco_fanout_xy {term} {
  lassign [$term getAvgXY] ok x y
  if {!$ok} {
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc eco_fanout_insert {net terms cell x y name} {
  # A buffer at (x, y) um that takes the given pins off the net, made in
  # the database: the resizer's insert_buffer, once the incremental global
  # route has started, looks for the net's route at each pin and stops at
  # a hardened block's pin (GRT-0703)
  set master [[ord::get_db] findMaster [cell_name $cell [lindex $::vt_flavours 0]]]
  if {$master eq "NULL"} {
    error "eco: no master [cell_name $cell [lindex $::vt_flavours 0]]"
  }
  if {[$::block_db findInst $name] ne "NULL" || [$::block_db findNet ${name}_net] ne "NULL"} {
    error "eco: $name is taken"
  }
  set inst [odb::dbInst_create $::block_db $master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $::block_db ${name}_net]
  $out setSigType [$net getSigType]
  foreach term $terms {
    if {[$term getNet] ne $net} {
      error "eco: [eco_fanout_pin_name $term] is not on [$net getName]"
    }
    $term disconnect
    $term connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  return $inst
}

proc eco_remove_buffer {inst} {
  # Take a buffer out in the database: its loads move onto its input's net
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  if {$in eq "NULL" || $out eq "NULL" || [llength [$out getBTerms]] > 0} {
    error "eco: [$inst getName] cannot be taken out"
  }
  foreach term [$out getITerms] {
    if {[$term getInst] ne $inst} {
      $term disconnect
      $term connect $in
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
  return $in
}

proc eco_fanout_rebuild {driver_term buffers loads tag} {
  # New tree below one driver's output; returns the count of new buffers
  # The buffers in reverse order of the walk, each below the one before
  foreach inst [lreverse $buffers] {
    eco_remove_buffer $inst
  }
  set net [$driver_term getNet]
  foreach term $loads {
    if {[$term getNet] ne $net} {
      error "eco: fanout tree $tag, [eco_fanout_pin_name $term] not on [$net getName] after the buffers' removal"
    }
  }
  lassign [eco_fanout_xy $driver_term] dx dy
  # Each side's loads by distance along x
  set sides [dict create east {} west {}]
  set near 0
  foreach term $loads {
    lassign [eco_fanout_xy $term] x y
    if {abs($x - $dx) + abs($y - $dy) <= $::eco_fanout_near_um} {
      incr near
      continue
    }
    dict lappend sides [expr {$x >= $dx ? "east" : "west"}] [list [expr {abs($x - $dx)}] $x $y $term]
  }
  set count 0
  dict for {side entries} $sides {
    if {[llength $entries] == 0} {
      continue
    }
    set entries [lsort -real -index 0 $entries]
    # Leaves
    set leaves {}
    for {set i 0} {$i < [llength $entries]} {incr i $::eco_fanout_leaf_loads} {
      set cluster [lrange $entries $i [expr {$i + $::eco_fanout_leaf_loads - 1}]]
      set sx 0.0
      set sy 0.0
      set terms {}
      foreach entry $cluster {
        lassign $entry distance x y term
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend terms $term
      }
      set cx [expr {$sx / [llength $cluster]}]
      set cy [expr {$sy / [llength $cluster]}]
      set inst [eco_fanout_insert $net $terms $::eco_fanout_leaf_cell $cx $cy eco_fanout_${tag}_${side}_leaf[llength $leaves]]
      lappend leaves [list [expr {abs($cx - $dx)}] $cx $cy [$inst findITerm A]]
      incr count
    }
    # Repeaters, from the farthest segment in
    set segments [dict create]
    set last 0
    foreach leaf $leaves {
      set segment [expr {int([lindex $leaf 0] / $::eco_fanout_segment_um)}]
      dict lappend segments $segment $leaf
      set last [expr {max($last, $segment)}]
    }
    set outer ""
    set side_y [expr {[tcl::mathop::+ {*}[lmap leaf $leaves {lindex $leaf 2}]] / [llength $leaves]}]
    set sign [expr {$side eq "east" ? 1.0 : -1.0}]
    for {set segment $last} {$segment >= 0} {incr segment -1} {
      set members [expr {[dict exists $segments $segment] ? [dict get $segments $segment] : {}}]
      set terms [lmap leaf $members {lindex $leaf 3}]
      if {$outer ne ""} {
        lappend terms $outer
      }
      if {[llength $members] > 0} {
        set rx [expr {[tcl::mathop::+ {*}[lmap leaf $members {lindex $leaf 1}]] / [llength $members]}]
        set ry [expr {[tcl::mathop::+ {*}[lmap leaf $members {lindex $leaf 2}]] / [llength $members]}]
      } else {
        set rx [expr {$dx + $sign * ($segment + 0.5) * $::eco_fanout_segment_um}]
        set ry $side_y
      }
      set inst [eco_fanout_insert $net $terms $::eco_fanout_repeater_cell $rx $ry eco_fanout_${tag}_${side}_rep$segment]
      set outer [$inst findITerm A]
      incr count
    }
  }
  puts [format "eco: fanout tree %s: %d buffers removed, %d loads, %d near the driver, %d buffers new" \
    $tag [llength $buffers] [llength $loads] $near $count]
  return $count
}

proc eco_fanout_trees {} {
  # Every cell output (other than a buffer's or a macro's) with a wide
  # buffered fanout and no clock pin among its loads; returns the count of
  # trees and of new buffers
  set found {}
  foreach inst [$::block_db getInsts] {
    if {[eco_fanout_is_buffer $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      set net [$term getNet]
      set has_buffer 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [eco_fanout_is_buffer [$load getInst]]} {
          set has_buffer 1
          break
        }
      }
      if {!$has_buffer} {
        continue
      }
      set buffers {}
      set loads {}
      eco_fanout_walk $net buffers loads
      set clock_loads 0
      foreach load $loads {
        if {[[$load getMTerm] getSigType] eq "CLOCK"} {
          incr clock_loads
        }
      }
      if {[llength $loads] >= $::eco_fanout_min_loads && $clock_loads == 0} {
        lappend found [list $term $buffers $loads]
      }
    }
  }
  set count 0
  set index 0
  foreach entry $found {
    lassign $entry term buffers loads
    puts "eco: fanout tree $index from [eco_fanout_pin_name $term]: [llength $buffers] buffers, [llength $loads] loads"
    incr count [eco_fanout_rebuild $term $buffers $loads $index]
    incr index
  }
  return [list [llength $found] $count]
}
