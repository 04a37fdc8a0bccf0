# Top ECO, touch-up round: the roots of the main round's repeater trees
# Sourced by eco_touch_up.tcl, after eco_fanout.tcl, whose procedures it
# uses.
#
# The main round's trees of wide fanouts (eco_fanout.tcl) hang their two
# nearest repeaters, east and west, on the driver's own net. On the
# extraction of the twelfth pass's main round that net carried both
# repeaters' wires: u_cfg_regs.command_table's output (SDFHx1) drove
# 25.9 fF at 323.7 ps of slew (197.8 ps) and the inverter of its complement
# (INVx1) 33.6 fF at 402.0 ps (298.9 ps), and setup missed by 332.9 ps at
# SS (runs/032). Each driver whose net holds a tree's first repeaters gets
# a BUFx16f beside it that takes them, so that its own net keeps only its
# near loads and that buffer's input.
#
# The same extraction clocked the registers that drive those trees after
# the registers that they feed: command_table at 761.2 ps against 680.2 ps
# for the staging registers, g_merge[0].u_merge.hit0 at 782.2 ps against
# 650.5 ps. Such a register, when its leaf buffer drives other registers
# too, moves onto that leaf buffer's input net, which saves the leaf's cell
# delay; the round's hold repair follows for its inputs.

proc eco_fanout_roots {} {
  # Returns the list of the tree drivers' nets and the roots' nets
  set found [dict create]
  foreach inst [$::block_db getInsts] {
    if {[regexp {^eco_fanout_\d+_(east|west)_rep0$} [$inst getName]]} {
      set net [[$inst findITerm A] getNet]
      dict lappend found [$net getId] [$inst findITerm A]
    }
  }
  set nets {}
  set count 0
  dict for {id terms} $found {
    set net [[lindex $terms 0] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco: roots, [$net getName] has no driver"
    }
    lassign [eco_fanout_xy $driver] x y
    incr count
    set name eco_fanout_root$count
    eco_fanout_insert $net $terms BUFx16f [expr {$x + 1.0}] $y $name
    lappend nets $net [[lindex $terms 0] getNet]
    puts "eco: roots, [eco_fanout_pin_name $driver] gives [llength $terms] repeaters to $name"
  }
  return $nets
}

proc eco_tree_registers {} {
  # The registers that drive a tree's root, directly or through an inverter
  set registers {}
  foreach inst [$::block_db getInsts] {
    if {![string match eco_fanout_root* [$inst getName]]} {
      continue
    }
    set driver [[$inst findITerm A] getNet]
    set cell [[$driver getFirstOutput] getInst]
    if {[regexp {^INV} [[$cell getMaster] getName]]} {
      set cell [[[$cell findITerm A] getNet] getFirstOutput]
      if {$cell eq "NULL"} {
        continue
      }
      set cell [$cell getInst]
    }
    if {[regexp {^(SDF|DFF)} [[$cell getMaster] getName]] && $cell ni $registers} {
      lappend registers $cell
    }
  }
  return $registers
}

proc eco_launch_from_leaf_input {} {
  # Returns the list of changed clock nets
  set nets {}
  foreach inst [eco_tree_registers] {
    set term [$inst findITerm CLK]
    set net [$term getNet]
    set leaf [$net getFirstOutput]
    if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]] || [llength [$net getITerms]] < 3} {
      puts "eco: launch, [gr_pin_name $term] stays on [$net getName]"
      continue
    }
    set upper [[[$leaf getInst] findITerm A] getNet]
    set before [eco_pin_arrival_ps [gr_pin_name $term] clk SS]
    $term disconnect
    $term connect $upper
    lappend nets $net $upper
    puts [format "eco: launch, %s from %s onto %s, %.1f ps at SS before (extracted)" [gr_pin_name $term] \
      [$net getName] [$upper getName] $before]
  }
  return $nets
}

# Nets that a round's own slew repair left over the limit
# On the twelfth pass's first touch-up round, repair_design put a BUFx16f
# (wire83850, wire83859) on scan-enable nets of 25 and 30 loads spread over
# more than 80 um, and the far loads came out at up to 377.8 ps of slew at
# FF against 320 ps once extracted (runs/032): the estimate had timed the
# new nets with little of their wire. From the second round on, each net
# with a slew miss on the extraction and at least eco_split_min_loads loads
# is split: its loads fall, by halving the larger side of their bounding
# box, into groups of at most eco_split_loads, each behind a buffer at the
# group's centre, so that the net's driver carries its wire to a few buffer
# inputs only.
set eco_split_min_loads 12
set eco_split_loads 8
set eco_split_cell BUFx6f

proc eco_split_groups {entries} {
  # entries: list of {x y term}; returns a list of groups of entries
  if {[llength $entries] <= $::eco_split_loads} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$dx >= $dy ? 0 : 1}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_split_groups [lrange $sorted 0 [expr {$half - 1}]]] [eco_split_groups [lrange $sorted $half end]]]
}

proc eco_split_slew_nets {} {
  # Returns the list of the split nets and the new buffers' nets
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set term [$::block_db findITerm [string map {\\ ""} $pin_name]]
    if {$term eq "NULL"} {
      set term [$::block_db findITerm [string map {[ \\[ ] \\]} [string map {\\ ""} $pin_name]]]
    }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      continue
    }
    set net [$term getNet]
    dict set nets [$net getId] $net
  }
  set changed {}
  set count 0
  dict for {id net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set entries {}
    set clock_loads 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      if {[[$term getMTerm] getSigType] eq "CLOCK"} {
        incr clock_loads
      }
      lassign [eco_fanout_xy $term] x y
      lappend entries [list $x $y $term]
    }
    if {$clock_loads > 0 || [llength $entries] < $::eco_split_min_loads} {
      continue
    }
    set groups [eco_split_groups $entries]
    set index 0
    foreach group $groups {
      set cx [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
      set inst [eco_fanout_insert $net [lmap entry $group {lindex $entry 2}] $::eco_split_cell $cx $cy \
        eco_slew_split_${count}_$index]
      lappend changed [[$inst findITerm Y] getNet]
      incr index
    }
    lappend changed $net
    puts "eco: split, [$net getName] of [llength $entries] loads behind [eco_fanout_pin_name $driver] into [llength $groups] groups"
    incr count
  }
  return $changed
}
