# Timing corners and reports after the clock tree

# Load cells and macros at several corners (SS, TT, FF) into one session
proc read_corners {corners} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [liberty_files $corner $::vt_flavours] {
      read_liberty -corner $corner $lib
    }
    foreach lib [dict get $::macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Master names of the hold delay cells in every Vt flavour
proc hold_masters {} {
  set names {}
  foreach base $::hold_cells {
    foreach vt $::vt_flavours {
      lappend names [cell_name $base $vt]
    }
  }
  return $names
}

# Clock arrival of every register clock pin of one clock at one corner, as a
# dict of pin name and seconds, midway between the early and the late arrival
proc register_clock_arrivals {clock corner} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach pin [sta::all_registers -clock_pins] {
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
    if {[llength $times]} {
      dict set arrivals [sta::get_full_name $pin] [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
    }
  }
  return $arrivals
}

# Registers that a port reaches or that reach a port, by instance name,
# traced through buffers and logic but not through scan or clock pins
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$forward != [$iterm isInputSignal] || $pin in {SI SE CLK}} {
          continue
        }
        if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
          lappend found [string map {\\ ""} [$inst getName]]
          continue
        }
        foreach other [$inst getITerms] {
          if {$forward == [$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Write insertion delay, skew and the window of the port registers around the
# mean arrival, one line for each clock and corner
proc report_clock_arrivals {corners file} {
  set ports [port_registers]
  set channel [open $file w]
  foreach clock [lmap one [all_clocks] {get_name $one}] {
    set period [get_property [get_clocks $clock] period]
    set limit [expr {max(0.05 * $period, 30.0)}]
    foreach corner $corners {
      set arrivals [register_clock_arrivals $clock $corner]
      if {![dict size $arrivals]} {
        continue
      }
      set values [dict values $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set window 0.0
      set worst ""
      set count 0
      foreach name $ports {
        set pin "$name/CLK"
        if {[dict exists $arrivals $pin]} {
          incr count
          set off [expr {abs([dict get $arrivals $pin] - $mean)}]
          if {$off >= $window} {
            set window $off
            set worst $pin
          }
        }
      }
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $channel [format "%s %s registers %d mean_ps %.1f min_ps %.1f max_ps %.1f skew_ps %.1f port_registers %d port_window_ps %.1f limit_ps %.1f worst %s" \
        $clock $corner [llength $values] [expr {$mean * 1e12}] [expr {$low * 1e12}] [expr {$high * 1e12}] \
        [expr {($high - $low) * 1e12}] $count [expr {$window * 1e12}] $limit $worst]
    }
  }
  close $channel
}

# Write worst setup and hold slack and total negative slack of each corner
proc report_corner_slack {corners file} {
  set channel [open $file w]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts $channel [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  close $channel
}
