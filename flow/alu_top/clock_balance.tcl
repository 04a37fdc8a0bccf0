# Top clock procedures, shared by the clock-tree stage (clock.tcl) and the
# balance at global route (route_clock_balance.tcl)

proc clock_gate_above {net} {
  # Walk up the clock net's drivers to the port; return the first clock gate
  set seen 0
  while {$net ne "NULL" && $seen < 200} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set input $term
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
    incr seen
  }
  if {$net ne "NULL"} {
    error "clock: no clock port found above 200 levels of the clock net"
  }
  return ""
}

proc tile_view_latency_ps {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    # The first rising value after the arc's type
    set at [string first "timing_type : $type;" $text]
    if {$at < 0 || ![regexp {cell_rise\(scalar\)\s*.\s*values\("([0-9.eE+-]+)"\)} [string range $text $at end] -> value]} {
      error "clock: no $type in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
proc pin_clock_arrival_ps {pin_name clock corner} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ $clock " [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    error "clock: no $clock arrival at $pin_name"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
}
proc mean_clock_arrival_ps {clock} {
  set values [dict values [register_clock_arrivals $clock SS]]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}]
}
