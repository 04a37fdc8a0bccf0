# Flat timing across the hierarchy

# Eight tiles, each bound to the tile's netlist
set tile_count 8

# Modes whose constraints hold scan_en at 1
set scan_shift_modes {shift}

# Print a session's progress with the seconds since it started
set session_start [clock seconds]
proc progress {text} {
  puts "$::session_prefix: $text ([expr {[clock seconds] - $::session_start}] s)"
}

# Load the flat design of one session in sta: Liberty of the session's
# corner, both netlists, each copy's parasitics and the mode's constraints.
# Returns the tile instances.
proc load_flat_design {} {
  set mode $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)
  set damage [expr {[info exists ::env(FLAT_DAMAGE)] ? $::env(FLAT_DAMAGE) : ""}]

  # Take the cell and SRAM Liberty of this corner from the flow's settings.
  # The tile's own Liberty view is never read, so the tile links to its
  # netlist.
  set ::env(BLOCK) alu_top
  uplevel #0 {
    source flow/common/config.tcl
    source flow/alu_top/setup.tcl
  }
  sta::suppress_msg 1212
  progress "reading Liberty of $corner"
  foreach lib [liberty_files $corner $::vt_flavours] {
    read_liberty $lib
  }
  read_liberty $::sram_lib

  # Link the top with the tile's netlist as the module of every tile
  progress "reading $::env(FLAT_TOP_NETLIST) and $::env(FLAT_TILE_NETLIST)"
  read_verilog $::env(FLAT_TOP_NETLIST)
  read_verilog $::env(FLAT_TILE_NETLIST)
  link_design $::top_module
  set tiles [get_cells -filter "ref_name == $::tile_master" *]
  if {[llength $tiles] != $::tile_count} {
    error "found [llength $tiles] instances of $::tile_master, not $::tile_count"
  }
  foreach tile $tiles {
    if {![get_property $tile is_hierarchical]} {
      error "[get_full_name $tile] is a leaf cell, not the tile's netlist"
    }
  }
  set names [lmap tile $tiles {get_full_name $tile}]
  progress "tiles [join $names {, }]"
  damage_design $damage $tiles

  # Leave the clock gates' test enables free in shift, before the constraints
  # hold scan_en at 1, so that port delays count from the same registers as
  # in the other modes. With SE at 1, OpenSTA 3.1 disables the gate's
  # unconditional CLK to GCLK arc because a conditional one applies, and the
  # ASAP7 Liberty gives that arc a falling edge only, so no rising edge
  # reaches the registers behind the gate. A generated clock on GCLK would
  # find no rising source latency through the same arcs and start at 0 ps.
  # With SE free every arc stays enabled, and warning 1521 names each pin.
  set ::free_test_enables 0
  if {$mode in $::scan_shift_modes && $damage ne "held_test_enable"} {
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
      set pin [get_pins -quiet [get_full_name $gate]/SE]
      if {![llength $pin]} {
        error "clock gate [get_full_name $gate] has no SE pin"
      }
      set_logic_dc $pin
      incr ::free_test_enables
    }
    progress "left the test enable of $::free_test_enables clock gates free"
  }

  # Read the mode's constraints, with port delays from the built trees.
  # They come before the parasitics, because a port load set after
  # read_spef is timed wrongly, and a second read_spef of a tile would add
  # its parasitics again. The register that port delays count from is then
  # chosen on arrival without wire parasitics.
  set ::env(SIGNOFF_MODE) $mode
  if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
  }
  progress "reading $::env(FLAT_SDC) in mode $mode"
  read_sdc $::env(FLAT_SDC)
  if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
  }

  # Read every copy's parasitics
  read_parasitics $names
  return $tiles
}

# Read the top's parasitics, then a copy of the tile's for each instance.
# The top's come first, because read_spef of the top replaces a net's
# network, while a tile's adds to the network of the top net that its port
# meets.
proc read_parasitics {tiles} {
  if {$::env(FLAT_TOP_SPEF) eq ""} {
    return
  }
  progress "reading $::env(FLAT_TOP_SPEF) and [llength $tiles] copies of $::env(FLAT_TILE_SPEF)"
  read_spef $::env(FLAT_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
  }
}

# Drivers without parasitics, whole or partial, from the annotation report;
# "none" when no parasitics were read. A driver that reaches no load (an
# unused input port) needs none.
proc unannotated_drivers {file} {
  if {$::env(FLAT_TOP_SPEF) eq ""} {
    return none
  }
  report_parasitic_annotation -report_unannotated > $file
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set count 0
  set sections 0
  foreach line $lines {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
      incr sections
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$partial ne "" || $pin eq "NULL" || [llength [get_fanout -from $pin -flat -pin_levels 1]] > 1} {
        incr count
      }
    } elseif {[string trim $line] ne ""} {
      error "unparsed line in the parasitic annotation report $file: $line"
    }
  }
  if {$sections != 2} {
    error "the parasitic annotation report in $file was not understood"
  }
  return $count
}

# Disconnect the clock pin of one register of the first tile, in this
# session only, to see the clock checks fail
proc damage_design {damage tiles} {
  if {$damage ne "open_clock"} {
    return
  }
  set prefix "[get_full_name [lindex $tiles 0]]/"
  foreach pin [all_registers -clock_pins] {
    if {[string first $prefix [get_full_name $pin]] == 0} {
      disconnect_pin [get_nets -of_objects $pin] $pin
      progress "damage: disconnected [get_full_name $pin]"
      return
    }
  }
  error "no register found in [get_full_name [lindex $tiles 0]]"
}

# Edge on which a register's clock pin acts, from its clock-to-output arcs,
# else from its setup arcs; one lookup for each cell and pin
proc active_edge {pin} {
  set key "[get_property [$pin instance] ref_name]/[get_property $pin lib_pin_name]"
  if {[info exists ::active_edges($key)]} {
    return $::active_edges($key)
  }
  set edges {}
  foreach roles {{{Reg Clk to Q} {Latch En to Q}} setup} {
    foreach edge [get_timing_edges -from $pin] {
      if {[$edge role] in $roles} {
        foreach arc [$edge timing_arcs] {
          lappend edges [$arc from_edge_name]
        }
      }
    }
    if {[llength $edges]} {
      break
    }
  }
  set edges [lsort -unique $edges]
  if {$edges ni {rise fall}} {
    error "$key acts on '$edges', not on one clock edge"
  }
  set ::active_edges($key) $edges
  return $edges
}

# Register clock pins and those that a clock reaches on the edge they act
# on. The others are listed in a file, because their paths go untimed. An
# open pin has an arrival of 0 but no clock.
proc timed_clock_pins {file} {
  set channel [open $file w]
  set pins [all_registers -clock_pins]
  set timed 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_[active_edge $pin]]
    if {![llength [get_property $pin clocks]] || ![string is double -strict $arrival]
        || [regexp -nocase {inf|nan} $arrival]} {
      puts $channel [get_full_name $pin]
    } else {
      incr timed
    }
  }
  close $channel
  return [list [llength $pins] $timed]
}

# Register clock pins that no clock reaches, from OpenSTA's own check
proc no_clock_pins {file} {
  check_setup -verbose -no_clock > $file
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set count 0
  set names 0
  foreach line $lines {
    if {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
    } elseif {[regexp {^  \S+$} $line]} {
      incr names
    } elseif {[string trim $line] ne ""} {
      error "unparsed line in the clock check report $file: $line"
    }
  }
  if {$names != $count} {
    error "the clock check report $file counts $count pins and lists $names"
  }
  return $count
}

# Worst path of one side, through some pins or anywhere: slack in ps (the
# session's unit), startpoint and endpoint, or "none"
proc worst_path {side through} {
  set options [list -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $through]} {
    lappend options -through $through
  }
  set ends [find_timing_paths {*}$options]
  if {![llength $ends]} {
    return none
  }
  set end [lindex $ends 0]
  return [list [format %.1f [get_property $end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# Endpoints with negative slack on paths through some pins
proc failing_endpoints {side through} {
  set ends [find_timing_paths -path_delay $side -through $through -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set endpoints [dict create]
  foreach end $ends {
    if {[get_property $end slack] < 0} {
      dict set endpoints [get_full_name [get_property $end endpoint]] 1
    }
  }
  return [dict size $endpoints]
}

# Time one mode at one corner, and write the figures and worst paths
proc time_session {} {
  set ::session_prefix "flat_timing: $::env(FLAT_MODE) $::env(FLAT_CORNER)"
  set out $::env(FLAT_OUT)
  set tiles [load_flat_design]
  set unannotated [unannotated_drivers $out/annotation.txt]

  # Count the register clock pins that are timed
  progress "timing"
  lassign [timed_clock_pins $out/unclocked.txt] clock_pins timed
  set figures [dict create clock_pins $clock_pins timed_clock_pins $timed \
    unclocked_registers [expr {$clock_pins - $timed}] no_clock_pins [no_clock_pins $out/no_clock.txt] \
    free_test_enables $::free_test_enables]
  progress "$timed of $clock_pins register clock pins see their active edge"

  # Time the whole design
  foreach {check side} {setup max hold min} {
    dict set figures ${check}_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    dict set figures ${check}_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
    dict set figures ${check}_failing [sta::endpoint_violation_count $side]
    dict set figures ${check}_worst [worst_path $side {}]
  }

  # Time the paths that cross a tile boundary, into and out of the tiles.
  # Clock pins are left out, because the clock is no data path.
  set into {}
  set out_of {}
  foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
      if {[get_property $pin name] eq "clk"} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend into $pin
      } elseif {[get_property $pin direction] eq "output"} {
        lappend out_of $pin
      }
    }
  }
  progress "timing through [llength $into] tile inputs and [llength $out_of] tile outputs"
  foreach {check side} {setup max hold min} {
    dict set figures ${check}_into_tiles [worst_path $side $into]
    dict set figures ${check}_out_of_tiles [worst_path $side $out_of]
    dict set figures ${check}_boundary_failing [failing_endpoints $side [concat $into $out_of]]
  }
  dict set figures unannotated_drivers $unannotated

  # Write the worst paths in full
  set file $out/paths.txt
  file delete $file
  foreach {title side through} [list "worst setup path" max {} "worst hold path" min {} \
      "worst setup path into a tile" max $into "worst hold path into a tile" min $into \
      "worst setup path out of a tile" max $out_of "worst hold path out of a tile" min $out_of] {
    set channel [open $file a]
    puts $channel "# $title"
    close $channel
    set options [list -path_delay $side -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1]
    if {[llength $through]} {
      lappend options -through $through
    }
    report_checks {*}$options >> $file
  }

  # Write the figures, the last line marking a finished session
  set channel [open $out/figures.txt w]
  dict for {name value} $figures {
    puts $channel [list $name $value]
    progress "$name $value"
  }
  puts $channel "complete 1"
  close $channel
}

# Start one sta session of a script for each mode and corner, at most jobs
# at a time, each on one thread, and return each one's exit status. One
# corner to a session, because several corners in one session mix the
# generated clocks' latencies.
proc run_sessions {tool script sessions settings jobs timeout work} {
  set ::session_runs [dict create tool $tool script $script queue $sessions settings $settings \
    jobs $jobs timeout $timeout work $work running 0 status {}]
  unset -nocomplain ::session_runs_done
  start_sessions
  if {![info exists ::session_runs_done]} {
    vwait ::session_runs_done
  }
  return [dict get $::session_runs status]
}

# Start sessions while fewer than jobs run
proc start_sessions {} {
  dict with ::session_runs {
    while {$running < $jobs && [llength $queue]} {
      set queue [lassign $queue session]
      lassign $session mode corner
      set dir $work/${mode}_$corner
      file delete -force $dir
      file mkdir $dir
      dict for {name value} $settings {
        set ::env($name) $value
      }
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      set ::env(FLAT_OUT) $dir
      set command [list timeout -k 10 $timeout sta -no_init -no_splash -exit -threads 1 $script]
      set channel [open "|$command 2>@1" r]
      fconfigure $channel -blocking 0 -buffering line
      fileevent $channel readable [list session_output $channel [open $dir/sta.log w] $session]
      incr running
      puts "$tool: started $mode $corner (log $dir/sta.log)"
    }
    if {!$running} {
      set ::session_runs_done 1
    }
  }
}

# Copy a session's output to its log and its progress lines to the screen,
# and start the next session when it ends
proc session_output {channel log session} {
  set tool [dict get $::session_runs tool]
  if {[gets $channel line] >= 0} {
    puts $log $line
    if {[string match $tool:* $line]} {
      puts $line
    }
    return
  }
  if {![eof $channel]} {
    return
  }
  fconfigure $channel -blocking 1
  set code 0
  if {[catch {close $channel} error options]} {
    set code $error
    if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} {
      set code [lindex [dict get $options -errorcode] 2]
    }
  }
  close $log
  dict set ::session_runs status $session $code
  dict incr ::session_runs running -1
  puts "$tool: finished [join $session { }] with exit status $code"
  start_sessions
}

# Figures of one session as a dict, with the reasons it can't be used
proc read_figures {file session code timeout failures_var} {
  upvar $failures_var failures
  set figures [dict create]
  if {$code eq "124"} {
    lappend failures "$session: timed out after $timeout s"
  } elseif {$code ne "0"} {
    lappend failures "$session: sta exited with status $code (see [file dirname $file]/sta.log)"
  }
  if {[file readable $file]} {
    set channel [open $file]
    foreach line [split [string trim [read $channel]] "\n"] {
      if {[catch {llength $line} count] || $count != 2} {
        lappend failures "$session: unparsed line in $file: $line"
      } else {
        dict set figures {*}$line
      }
    }
    close $channel
  }
  if {![dict exists $figures complete]} {
    lappend failures "$session: the session did not finish"
    return {}
  }
  return $figures
}

# Options of the driver, with the final databases' files as defaults
proc parse_options {tool usage defaults arguments} {
  set options $defaults
  while {[llength $arguments]} {
    set arguments [lassign $arguments name]
    switch -- $name {
      -no_spef {
        dict set options top_spef ""
        dict set options tile_spef ""
      }
      -ideal_clocks {
        dict set options clocks ideal
      }
      default {
        set key [string range $name 1 end]
        if {![string match -* $name] || ![dict exists $options $key] || ![llength $arguments]} {
          stop $tool "unknown option or missing value: $name\n$usage"
        }
        set arguments [lassign $arguments value]
        dict set options $key $value
      }
    }
  }
  return $options
}

# Check the inputs, the tools and the number of sessions of a driver. The
# sessions run on one thread each, and at most three run together because
# other runs share the machine.
proc check_inputs {tool files jobs} {
  if {![string is integer -strict $jobs] || $jobs < 1 || $jobs > 3} {
    stop $tool "-jobs must be 1, 2 or 3, not '$jobs'"
  }
  foreach file $files {
    if {$file eq "" || ![file readable $file]} {
      stop $tool "missing input file: '$file'"
    }
  }
  foreach program {sta timeout} {
    if {[auto_execok $program] eq ""} {
      stop $tool "$program is not installed"
    }
  }
}

# Stop the driver with a message, in the report too once it is named
proc stop {tool text} {
  puts "$tool: FAIL $text"
  if {[info exists ::report]} {
    set channel [open $::report w]
    puts $channel "failure: $text"
    puts $channel "verdict: FAIL"
    close $channel
  }
  exit 1
}

# Inputs from the final databases of both levels
set flat_defaults [dict create \
  top_netlist build/alu_top/6_final.v tile_netlist build/alu_tile/6_final.v \
  top_spef build/alu_top/6_final.spef tile_spef build/alu_tile/6_final.spef \
  sdc flow/alu_top/constraints/alu_top.sdc corners {SS FF} jobs 3 timeout 900 clocks propagated]

# Another script takes the procedures only
if {[info exists flat_timing_procedures_only]} {
  return
}

# Run a session inside sta
if {[namespace exists ::sta]} {
  if {[catch time_session error]} {
    puts "flat_timing: $::env(FLAT_MODE) $::env(FLAT_CORNER): ERROR $error"
    exit 1
  }
  exit 0
}

# Take the report path and the options
set usage "usage: tclsh scripts/flat_timing.tcl REPORT \[-top_netlist V\] \[-tile_netlist V\]\
\[-top_spef SPEF\] \[-tile_spef SPEF\] \[-no_spef\] \[-ideal_clocks\] \[-sdc SDC\]\
\[-modes \"func shift capture mbist\"\] \[-corners \"SS FF\"\] \[-work DIR\] \[-jobs 3\] \[-timeout 900\]\
\[-damage open_clock|held_test_enable\]"
if {![llength $argv] || [string match -* [lindex $argv 0]]} {
  stop flat_timing $usage
}
set report [lindex $argv 0]

# Leave a failing report until the run finishes
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "verdict: FAIL, the run did not finish"
close $channel

# Read the options and check the inputs
set options [parse_options flat_timing $usage \
  [dict merge $flat_defaults {modes {func shift capture mbist} work build/flat_timing damage ""}] [lrange $argv 1 end]]
dict with options {}
if {$damage ni {"" open_clock held_test_enable}} {
  stop flat_timing "unknown damage '$damage'\n$usage"
}
set inputs [list $top_netlist $tile_netlist $sdc]
if {$top_spef ne "" || $tile_spef ne ""} {
  lappend inputs $top_spef $tile_spef
}
check_inputs flat_timing $inputs $jobs
file mkdir $work

# Time every mode at every corner
set sessions {}
foreach mode $modes {
  foreach corner $corners {
    lappend sessions [list $mode $corner]
  }
}
set settings [dict create FLAT_TOP_NETLIST $top_netlist FLAT_TILE_NETLIST $tile_netlist \
  FLAT_TOP_SPEF $top_spef FLAT_TILE_SPEF $tile_spef FLAT_SDC $sdc FLAT_CLOCKS $clocks FLAT_DAMAGE $damage]
set start [clock seconds]
set status [run_sessions flat_timing [info script] $sessions $settings $jobs $timeout $work]

# Collect the figures of every session
set columns {setup_wns_ps setup_tns_ps setup_failing hold_wns_ps hold_tns_ps hold_failing
  setup_boundary_failing hold_boundary_failing unannotated_drivers clock_pins timed_clock_pins
  unclocked_registers no_clock_pins free_test_enables}
set rows {}
set details {}
set failures {}
foreach session $sessions {
  lassign $session mode corner
  set figures [read_figures $work/${mode}_$corner/figures.txt $session [dict get $status $session] $timeout failures]
  set row $session
  foreach column $columns {
    if {[dict exists $figures $column]} {
      lappend row [dict get $figures $column]
    } else {
      lappend row -
      if {[dict size $figures]} {
        lappend failures "$session: no figure $column"
      }
    }
  }
  lappend rows $row
  if {![dict size $figures]} {
    continue
  }
  foreach check {setup hold} {
    set wns [dict get $figures ${check}_wns_ps]
    if {![string is double -strict $wns]} {
      lappend failures "$session: $check slack '$wns' is not a number"
    } elseif {$wns < 0} {
      lappend failures "$session: $check slack $wns ps, [dict get $figures ${check}_failing] failing endpoints"
    }
  }
  set unannotated [dict get $figures unannotated_drivers]
  if {$unannotated ne "none" && $unannotated != 0} {
    lappend failures "$session: $unannotated drivers have no parasitics or only some"
  }
  lassign [dict get $figures clock_pins] clock_pins
  lassign [dict get $figures unclocked_registers] unclocked
  lassign [dict get $figures no_clock_pins] no_clock
  if {![string is integer -strict $clock_pins] || ![string is integer -strict $unclocked]
      || ![string is integer -strict $no_clock]} {
    lappend failures "$session: the clock pin counts '$clock_pins', '$unclocked' and '$no_clock' are not counts"
  } else {
    if {$clock_pins == 0} {
      lappend failures "$session: no register clock pins were found"
    }
    if {$unclocked != 0} {
      lappend failures "$session: $unclocked of $clock_pins register clock pins see no edge that they act on,\
        so their paths are not timed (list in $work/${mode}_$corner/unclocked.txt)"
    }
    if {$no_clock != 0} {
      lappend failures "$session: $no_clock register clock pins have no clock in check_setup -no_clock\
        (list in $work/${mode}_$corner/no_clock.txt)"
    }
  }
  foreach key {setup_worst hold_worst setup_into_tiles hold_into_tiles setup_out_of_tiles hold_out_of_tiles} {
    lappend details [format "%-8s %-3s %-19s %s" $mode $corner $key [dict get $figures $key]]
  }
}

# A run without parasitics or trees is no measure of flat timing
set incomplete {}
if {$top_spef eq ""} {
  lappend incomplete "no parasitics were read"
}
if {$clocks ne "propagated"} {
  lappend incomplete "clocks were ideal"
}
if {$damage ne ""} {
  lappend incomplete "a damaged copy of the design was timed ($damage)"
}
if {[llength $failures]} {
  set verdict FAIL
} elseif {[llength $incomplete]} {
  set verdict INCOMPLETE
} else {
  set verdict PASS
}

# Write the report
set channel [open $report w]
puts $channel "Flat timing of alu_top with every alu_tile bound to its netlist"
puts $channel ""
puts $channel "top netlist   $top_netlist"
puts $channel "tile netlist  $tile_netlist"
puts $channel "top SPEF      [expr {$top_spef eq {} ? {none} : $top_spef}]"
puts $channel "tile SPEF     [expr {$tile_spef eq {} ? {none} : "$tile_spef, read with -path for each tile"}]"
puts $channel "constraints   $sdc"
puts $channel "clocks        $clocks"
puts $channel "damage        [expr {$damage eq {} ? {none} : $damage}]"
puts $channel "sessions      [llength $sessions], one mode and one corner each, [expr {[clock seconds] - $start}] s"
puts $channel ""
puts $channel "SRAM delays come from the typical-only fakeram7_64x256 Liberty with the SDC's 10% derate"
puts $channel "at both corners, so the SRAM paths are estimates. Port delays count from the register"
puts $channel "nearest the mean clock arrival of every register of the flat design, tiles included, chosen"
puts $channel "before the parasitics are read. In [join $scan_shift_modes {, }] the test enable (SE) of every clock gate is"
puts $channel "set don't care (set_logic_dc) before the constraints hold scan_en at 1, because OpenSTA then"
puts $channel "passes only the falling edge through the ASAP7 gates' clock arcs."
puts $channel ""
set format "%-8s %-6s %12s %12s %8s %12s %12s %8s %9s %9s %12s %10s %10s %10s %9s %8s"
puts $channel [format $format mode corner setup_wns_ps setup_tns_ps failing hold_wns_ps hold_tns_ps failing \
  bnd_setup bnd_hold unannotated clock_pins timed unclocked no_clock free_se]
foreach row $rows {
  puts $channel [format $format {*}$row]
}
puts $channel ""
puts $channel "failing counts endpoints, and bnd_setup and bnd_hold those on paths through tile pins."
puts $channel "unannotated counts drivers without parasitics. clock_pins counts register clock pins (SRAMs"
puts $channel "included), timed those that see the edge they act on, unclocked the rest, no_clock those that"
puts $channel "check_setup -no_clock finds without a clock, and free_se the clock gates whose test enable was"
puts $channel "left free."
puts $channel ""
puts $channel "Worst paths (slack ps, startpoint, endpoint), in full in $work/MODE_CORNER/paths.txt:"
foreach line $details {
  puts $channel $line
}
puts $channel ""
foreach line $failures {
  puts $channel "failure: $line"
}
foreach line $incomplete {
  puts $channel "not measured: $line"
}
puts $channel "verdict: $verdict"
close $channel

foreach line $failures {
  puts "flat_timing: FAIL $line"
}
foreach line $incomplete {
  puts "flat_timing: not measured: $line"
}
puts "flat_timing: $verdict, report in $report"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
