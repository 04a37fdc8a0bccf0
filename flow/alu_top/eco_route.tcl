# Top ECO: the detailed route of a round, each try in a session of its own
#
# Sourced by a round (eco.tcl), this file defines eco_route_session, which
# runs this same file as a new OpenROAD session for each try. Run so (with
# ECO_ROUTE_DB set), it reads the round's database as written after the
# incremental global route, takes out the wires named in ECO_ROUTE_FREE,
# routes in detail, checks antennas, fills, and writes the database and its
# extraction under the stem ECO_ROUTE_STEM, with the router's figures in
# reports/STEM_route.txt.
#
# Why a session a try: the eleventh pass's main round stopped twice on a
# pin that the router found no access point for (DRT-1231, the SE pins of
# in_header[479] and g_column[1].header[684], neither beside a changed
# cell). The same session's next try began with the stopped try's 2,553
# violations and stalled at 3,468 from its 21st pass on (runs/029). A new
# session starts from the written database each time.
#
# A failing pin first loses the wires of its net, so that the router
# connects it afresh; a pin that fails again moves its cell two sites
# aside, legalized among locked cells, and all of that cell's nets lose
# their wires.

set eco_route_attempts 6

proc eco_route_session {tag stem} {
  # Route the round's database (build/STEM_grt.odb) in detail; returns the
  # router's violations and the antenna violations
  set free_file $::build_dir/${stem}_free.txt
  set channel [open $free_file w]
  close $channel
  set openroad [auto_execok openroad]
  if {$openroad eq ""} {
    set openroad [info nameofexecutable]
  }
  set result_file $::reports/${stem}_route.txt
  for {set attempt 1} {$attempt <= $::eco_route_attempts} {incr attempt} {
    file delete -force $result_file
    set log $::reports/${stem}_route_$attempt.log
    puts "eco: $tag: detailed route, try $attempt, log $log"
    set failed [catch {
      exec env ECO_ROUTE_DB=$::build_dir/${stem}_grt.odb ECO_ROUTE_STEM=$stem ECO_ROUTE_FREE=$free_file \
        {*}$openroad -no_init -exit -threads $::threads flow/alu_top/eco_route.tcl |& tee $log >@ stdout
    } message]
    if {!$failed && [file exists $result_file]} {
      set figures [dict create]
      foreach {key value} [file_text $result_file] {
        dict set figures $key $value
      }
      foreach key {router_violations antenna_violations} {
        if {![dict exists $figures $key]} {
          error "eco: $tag: $result_file has no $key"
        }
      }
      return [list [dict get $figures router_violations] [dict get $figures antenna_violations]]
    }
    set text [file_text $log]
    if {![regexp {Pin (\S+) does not have access point} $text -> pin]} {
      error "eco: $tag: the detailed route failed on try $attempt (log $log): $message"
    }
    set channel [open $free_file a]
    puts $channel [list pin $pin]
    close $channel
    puts "eco: $tag: $pin had no access point on try $attempt"
  }
  error "eco: $tag: the detailed route failed $::eco_route_attempts times"
}

if {![info exists ::env(ECO_ROUTE_DB)]} {
  return
}

# A try, in its own session
source flow/common/config.tcl
source flow/$block/setup.tcl
set_thread_count $threads
set reports $build_dir/reports
set stem $::env(ECO_ROUTE_STEM)
read_db $::env(ECO_ROUTE_DB)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
source flow/alu_top/eco_common.tcl
source flow/alu_top/tile_strips.tcl
set block_db [ord::get_db_block]
set ::block_db $block_db
set ::dbu [$block_db getDbUnitsPerMicron]
set strips [tile_open_strips]
if {[llength $strips] == 0} {
  error "eco: the tile's abstract leaves no open strip"
}
block_tile_strips $strips

proc eco_find_inst {name} {
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set inst [$::block_db findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no instance $name"
}
proc eco_free_nets {inst {term ""}} {
  # Take out the wires of the instance's signal nets (of one pin if given);
  # returns the count
  set count 0
  foreach iterm [$inst getITerms] {
    if {$term ne "" && [[$iterm getMTerm] getName] ne $term} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Pins that an earlier try found no access point for
set seen [dict create]
foreach entry [split [file_text $::env(ECO_ROUTE_FREE)] "\n"] {
  if {[string trim $entry] eq ""} {
    continue
  }
  lassign $entry kind pin
  if {$kind ne "pin" || ![regexp {^(.*)/([^/]+)$} $pin -> inst_name term]} {
    error "eco: unreadable entry in $::env(ECO_ROUTE_FREE): $entry"
  }
  set inst [eco_find_inst $inst_name]
  dict incr seen $pin
  if {[dict get $seen $pin] == 1} {
    set freed [eco_free_nets $inst $term]
    puts "eco: $pin had no access point; $freed net routed again"
    continue
  }
  set locked {}
  foreach other [$block_db getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
      $other setPlacementStatus LOCKED
      lappend locked $other
    }
  }
  lassign [$inst getLocation] x y
  set site [expr {round($::site_width * $::dbu)}]
  $inst setLocation [expr {$x - 2 * $site}] $y
  detailed_placement
  foreach other $locked {
    $other setPlacementStatus PLACED
  }
  check_placement -verbose
  set freed [eco_free_nets $inst]
  puts "eco: $pin had no access point again; [$inst getName] moved from $x $y to [$inst getLocation], $freed nets routed again"
}

detailed_route -output_drc $reports/${stem}_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
if {![design_is_routed]} {
  error "eco: $stem: some nets are not routed"
}
set left [llength [nets_over_strips $strips]]
if {$left > 0} {
  error "eco: $stem: $left nets still have wires over the open strips"
}
define_process_corner -ext_model_index 0 X
set antenna_violations [eco_fill_write_extract $stem]
set channel [open $reports/${stem}_route.txt w]
puts $channel "router_violations $violations"
puts $channel "antenna_violations $antenna_violations"
close $channel
puts "eco: $stem: routed with $violations violations, $antenna_violations antenna violations"
