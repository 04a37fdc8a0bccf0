# Top clock trees

# Estimate clock wires on the layer of the tree's trunks
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAMs' clock pins off the net. The tree builder would put them on
# its macro tree with the tiles, whose insertion delay it balances, and clock
# them well before the registers that they feed.
set block_db [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}
puts "clock: took [expr {[llength $sram_clock_pins] / 2}] SRAM clock pins off the tree"

# Build both trees from their ports
clock_tree_synthesis \
  -root_buf [cell_name $clock_root_buffer $clock_vt] \
  -buf_list [lmap base $clock_buffers {cell_name $base $clock_vt}] \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets

# Leaf nets of one clock net's tree: nets behind clock buffers, never behind
# a clock gate, that drive registers
proc register_leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(SDFH|DFF)} [$master getName]]} {
        incr registers
      } elseif {[regexp {^BUF} [$master getName]] && [$master getType] eq "CORE"} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each SRAM on the nearest leaf of the register tree of its clock
foreach {iterm net_name} $sram_clock_pins {
  set leaves [register_leaf_nets [$block_db findNet $net_name]]
  if {![llength $leaves]} {
    error "clock: no register leaf on the tree of $net_name"
  }
  set pin_box [$iterm getBBox]
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    set output [$leaf getFirstOutput]
    if {$output eq "NULL"} {
      continue
    }
    set location [[$output getInst] getLocation]
    set distance [expr {abs([lindex $location 0] - [$pin_box xMin]) + abs([lindex $location 1] - [$pin_box yMin])}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts "clock: [[$iterm getInst] getName] on [$best getName], [expr {$best_distance / double([$block_db getDbUnitsPerMicron])}] um from its driver"
}
