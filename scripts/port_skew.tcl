# Clock arrival at the port registers across the tile boundary

set flat_timing_procedures_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# Tile pins that carry no data
set tile_control_pins {clk clk_en scan_en scan_in* scan_out*}

# Whether a tile pin carries data
proc data_pin {pin} {
  foreach pattern $::tile_control_pins {
    if {[string match $pattern [get_property $pin name]]} {
      return 0
    }
  }
  return 1
}

# Whether an instance name lies inside a tile
proc inside {tile_name name} {
  return [expr {[string first "$tile_name/" $name] == 0}]
}

# Clock arrival of a register's clock pin in ps, midway between the early
# and the late arrival of its rising edge
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || [regexp -nocase {inf|nan} "$early $late"]} {
    error "[get_full_name $pin] has no rising clock edge"
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean, least and greatest of some numbers
proc spread {values} {
  if {![llength $values]} {
    return {- - -}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [format %.1f $mean] [format %.1f [tcl::mathfunc::min {*}$values]] [format %.1f [tcl::mathfunc::max {*}$values]]]
}

# Register instances, by name, that own some pins and lie in a dict
proc owners {pins registers} {
  set found {}
  foreach pin $pins {
    set name [get_full_name [$pin instance]]
    if {[dict exists $registers $name]} {
      lappend found $name
    }
  }
  return [lsort -unique $found]
}

# Measure one corner in sta
proc measure_session {} {
  set ::session_prefix "port_skew: $::env(FLAT_CORNER)"
  set out $::env(FLAT_OUT)
  set tiles [load_flat_design]
  set unannotated [unannotated_drivers $out/annotation.txt]

  # Take the window from the core clock's period: 5% of it, at least 30 ps.
  # 'signoff help timing' gives this window on ASAP7 for the registers at a
  # level's own ports and none across a boundary, and the locked limits give
  # none, so the same one is used. It is also the 40 ps of skew between the
  # trees that the tile's port budgets allow.
  set period [get_property [get_clocks clk] period]
  set window [expr {max(0.05 * $period, 30.0)}]
  if {$::env(PORT_SKEW_WINDOW_PS) ne ""} {
    set window [expr {min($window, $::env(PORT_SKEW_WINDOW_PS))}]
  }
  progress "clk period [format %.1f $period] ps, window [format %.1f $window] ps"

  # Find the clock arrival of every register
  progress "clock arrival at every register"
  set registers [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set registers [get_full_name [$pin instance]] [arrival $pin]
  }
  set top_registers $registers
  foreach tile $tiles {
    set top_registers [dict filter $top_registers script {register time} {expr {![inside [get_full_name $tile] $register]}}]
  }
  set figures [dict create window_ps [format %.1f $window] period_ps [format %.1f $period] unannotated_drivers $unannotated \
    top_registers [list [dict size $top_registers] {*}[spread [dict values $top_registers]]]]

  # Judge each tile's port registers against the top registers that feed
  # them or take their results
  set offsets [open $out/offsets.txt w]
  set outside 0
  foreach tile $tiles {
    set name [get_full_name $tile]
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $tile] {
      if {![data_pin $pin]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } elseif {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      }
    }
    set inside [dict filter $registers script {register time} {inside $name $register}]
    dict set figures ${name}_registers [list [dict size $inside] {*}[spread [dict values $inside]]]

    foreach {side pins} [list input $inputs output $outputs] {
      if {$side eq "input"} {
        set port_registers [owners [get_fanout -from $pins -flat -endpoints_only] $inside]
        set others [owners [get_fanin -to $pins -flat -startpoints_only] $top_registers]
      } else {
        set port_registers [owners [get_fanin -to $pins -flat -startpoints_only] $inside]
        set others [owners [get_fanout -from $pins -flat -endpoints_only] $top_registers]
      }
      if {![llength $port_registers] || ![llength $others]} {
        error "$name: no registers found on the $side side ([llength $port_registers] inside, [llength $others] in the top)"
      }
      set other_times {}
      foreach register $others {
        lappend other_times [dict get $top_registers $register]
        puts $offsets [format "%s %s top %s %.1f" $name $side $register [dict get $top_registers $register]]
      }
      set mean [expr {[tcl::mathop::+ {*}$other_times] / double([llength $other_times])}]
      set worst 0.0
      set worst_register ""
      set misses 0
      foreach register $port_registers {
        set offset [expr {[dict get $inside $register] - $mean}]
        puts $offsets [format "%s %s tile %s %.1f %.1f %s" $name $side $register [dict get $inside $register] $offset \
          [expr {abs($offset) > $window ? "outside" : "within"}]]
        if {abs($offset) > $window} {
          incr misses
        }
        if {abs($offset) >= abs($worst)} {
          set worst $offset
          set worst_register $register
        }
      }
      incr outside $misses
      set port_times [lmap register $port_registers {dict get $inside $register}]
      dict set figures ${name}_$side [list [llength $port_registers] {*}[spread $port_times] \
        [llength $others] [format %.1f $mean] [format %.1f $worst] $misses $worst_register]
      progress "$name $side: [llength $port_registers] registers against [llength $others] top registers\
        (mean [format %.1f $mean] ps), worst offset [format %.1f $worst] ps, $misses outside"
    }
  }
  close $offsets
  dict set figures registers_outside $outside

  # Write the figures, the last line marking a finished session
  set channel [open $out/figures.txt w]
  dict for {key value} $figures {
    puts $channel [list $key $value]
  }
  puts $channel "complete 1"
  close $channel
}

# Run a session inside sta
if {[namespace exists ::sta]} {
  if {[catch measure_session error]} {
    puts "port_skew: $::env(FLAT_CORNER): ERROR $error"
    exit 1
  }
  exit 0
}

# Take the report path and the options
set usage "usage: tclsh scripts/port_skew.tcl REPORT \[-top_netlist V\] \[-tile_netlist V\]\
\[-top_spef SPEF\] \[-tile_spef SPEF\] \[-no_spef\] \[-sdc SDC\] \[-corners \"SS FF\"\]\
\[-window_ps PS, tighter only\] \[-work DIR\] \[-jobs 2\] \[-timeout 900\]"
if {![llength $argv] || [string match -* [lindex $argv 0]]} {
  stop port_skew $usage
}
set report [lindex $argv 0]

# Leave a failing report until the run finishes
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "verdict: FAIL, the run did not finish"
close $channel

# Read the options and check the inputs
set options [parse_options port_skew $usage \
  [dict merge $flat_defaults {work build/port_skew window_ps ""}] [lrange $argv 1 end]]
dict with options {}
if {$clocks ne "propagated"} {
  stop port_skew "clock arrival needs propagated clocks"
}
set inputs [list $top_netlist $tile_netlist $sdc]
if {$top_spef ne "" || $tile_spef ne ""} {
  lappend inputs $top_spef $tile_spef
}
check_inputs port_skew $inputs $jobs
file mkdir $work

# Measure the functional mode at every corner
set sessions [lmap corner $corners {list func $corner}]
set settings [dict create FLAT_TOP_NETLIST $top_netlist FLAT_TILE_NETLIST $tile_netlist \
  FLAT_TOP_SPEF $top_spef FLAT_TILE_SPEF $tile_spef FLAT_SDC $sdc FLAT_CLOCKS propagated \
  PORT_SKEW_WINDOW_PS $window_ps]
set status [run_sessions port_skew [info script] $sessions $settings $jobs $timeout $work]

# Collect the figures
set failures {}
set lines {}
foreach session $sessions {
  lassign $session mode corner
  set figures [read_figures $work/${mode}_$corner/figures.txt $session [dict get $status $session] $timeout failures]
  if {![dict size $figures]} {
    continue
  }
  lappend lines "" "$corner: window [dict get $figures window_ps] ps (clk period [dict get $figures period_ps] ps)"
  lappend lines [format "  %-28s %8s %9s %9s %9s" "insertion delay" registers mean_ps min_ps max_ps]
  lappend lines [format "  %-28s %8s %9s %9s %9s" "top registers" {*}[dict get $figures top_registers]]
  dict for {key value} $figures {
    if {[regexp {^(.*)_registers$} $key -> tile] && $key ne "top_registers"} {
      lappend lines [format "  %-28s %8s %9s %9s %9s" $tile {*}$value]
    }
  }
  lappend lines [format "  %-28s %6s %6s %8s %8s %8s %6s %8s %8s %7s  %s" "port registers" side count \
    mean_ps min_ps max_ps top mean_ps worst_ps outside worst_register]
  dict for {key value} $figures {
    if {[regexp {^(.*)_(input|output)$} $key -> tile side]} {
      lappend lines [format "  %-28s %6s %6s %8s %8s %8s %6s %8s %8s %7s  %s" $tile $side {*}$value]
    }
  }
  set outside [dict get $figures registers_outside]
  if {![string is integer -strict $outside] || $outside > 0} {
    lappend failures "$corner: $outside tile port registers lie outside [dict get $figures window_ps] ps of the top registers' mean"
  }
  set unannotated [dict get $figures unannotated_drivers]
  if {$unannotated ne "none" && $unannotated != 0} {
    lappend failures "$corner: $unannotated drivers have no parasitics or only some"
  }
}
if {[llength $failures]} {
  set verdict FAIL
} elseif {$top_spef eq ""} {
  set verdict INCOMPLETE
} else {
  set verdict PASS
}

# Write the report
set channel [open $report w]
puts $channel "Clock arrival at the tiles' port registers, flat in alu_top, mode func"
puts $channel ""
puts $channel "top netlist   $top_netlist"
puts $channel "tile netlist  $tile_netlist"
puts $channel "top SPEF      [expr {$top_spef eq {} ? {none} : $top_spef}]"
puts $channel "tile SPEF     [expr {$tile_spef eq {} ? {none} : "$tile_spef, read with -path for each tile"}]"
puts $channel "constraints   $sdc"
puts $channel ""
puts $channel "Each tile's port registers (those on its data pins, clock, enable and scan pins left out) are"
puts $channel "judged against the mean clock arrival of the top registers that feed them (input) or take"
puts $channel "their results (output). Arrival is midway between the early and the late rising edge."
puts $channel "Each register's offset is in $work/func_CORNER/offsets.txt. The top's own port"
puts $channel "registers and the tile's, each level alone, are judged by sign-off's clocks check."
foreach line $lines {
  puts $channel $line
}
puts $channel ""
foreach line $failures {
  puts $channel "failure: $line"
}
if {$top_spef eq ""} {
  puts $channel "not measured: no parasitics were read"
}
puts $channel "verdict: $verdict"
close $channel

foreach line $failures {
  puts "port_skew: FAIL $line"
}
puts "port_skew: $verdict, report in $report"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
