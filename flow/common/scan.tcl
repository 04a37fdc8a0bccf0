# Mux-D scan: flop swap and stitching by location

# Replace each plain flop by its scan twin (DFFHQNxN by SDFHxN), keeping its
# name, with SE on the scan enable and SI left for the stitch
proc scan_replace_flops {} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $::scan_enable] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive tag]} {
      continue
    }
    set twin [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$tag]
    if {$twin eq "NULL"} {
      error "no scan twin for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr count
  }
  puts "scan: replaced $count flops by scan flops"
  return $count
}

# Drive each scan output through an AND with scan enable, so that it is
# constant outside shift. The chain's last flop joins input A at the stitch.
# This runs before placement, because removing the tie cell later leaves a
# stale driver in the resizer.
proc scan_gate_outputs {} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $::scan_enable] getNet]
  set gate_master [[ord::get_db] findMaster [cell_name $::scan_out_gate [lindex $::vt_flavours 0]]]
  foreach domain $::scan_domains {
    lassign $domain clock first count
    for {set bit $first} {$bit < $first + $count} {incr bit} {
      set out [$block findBTerm "$::scan_out_port\[$bit\]"]
      set old [$out getNet]
      $out disconnect
      set out_net [odb::dbNet_create $block "${::scan_out_port}_gated_$bit"]
      $out connect $out_net
      set gate [odb::dbInst_create $block $gate_master "${::scan_out_port}_gate_$bit"]
      [$gate findITerm B] connect $enable_net
      [$gate findITerm Y] connect $out_net

      # Remove the buffers and the tie cell that now drive nothing
      set net $old
      while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        set input "NULL"
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
          }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
      }
    }
  }
}

# Follow a clock net back through buffers and gates to its input port
proc scan_clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# Order one chain's flops: up the west half, down the east half, so that the
# chain starts and ends at the pin edge
proc scan_order {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -real -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $west $east]
}

# Stitch the placed scan flops into chains of equal length, each clock
# domain split by x into its chains, each ending on its scan output's gate
proc scan_stitch {} {
  set block [ord::get_db_block]
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set skip 0
    foreach pattern $::scan_exclude {
      if {[string match $pattern [$inst getName]]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set port [scan_clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst $x $y]
  }

  set chains 0
  foreach domain $::scan_domains {
    lassign $domain clock first count
    if {![dict exists $domains $clock]} {
      error "scan: no scan flops in the $clock domain"
    }
    set flops [lsort -real -index 1 [dict get $domains $clock]]
    dict unset domains $clock
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
      set bit [expr {$first + $chain}]
      set from [expr {$chain * $total / $count}]
      set to [expr {($chain + 1) * $total / $count - 1}]
      set net [[$block findBTerm "$::scan_in_port\[$bit\]"] getNet]
      foreach flop [scan_order [lrange $flops $from $to]] {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
      }

      set gate [$block findInst "${::scan_out_port}_gate_$bit"]
      [$gate findITerm A] connect $net
      puts "scan: chain $bit has [expr {$to - $from + 1}] flops"
      incr chains
    }
  }
  if {[dict size $domains]} {
    error "scan: flops in clock domains without chains: [dict keys $domains]"
  }
  return $chains
}
