# Flow checks on a placed database

source flow/common/config.tcl
source flow/$block/setup.tcl
set_thread_count $threads
set database [setting CHECK_DB $build_dir/3_place.odb]
set reports [setting CHECK_REPORTS $build_dir/reports]
file mkdir $reports
set results {}

read_libraries SS
read_db $database
read_sdc $sdc_file
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Count the timer's warnings: unconstrained endpoints, ports without delays,
# registers without clocks, loops
check_setup -verbose > $reports/3_check_setup.txt
set channel [open $reports/3_check_setup.txt]
set warnings 0
set unconstrained 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {^Warning: There (?:are|is) ([0-9]+) (.*)$} $line -> count what]} {
    incr warnings $count
    if {[string match "unconstrained endpoint*" $what]} {
      incr unconstrained $count
    }
  }
}
close $channel
dict set results check_setup_warnings $warnings
dict set results unconstrained_endpoints $unconstrained

# Check legal placement
dict set results placement_failures [catch {
  check_placement -verbose -report_file_name $reports/3_check_placement.json
}]

# Check each supply net's grid and every instance's connection to it
foreach net {VDD VSS} {
  dict set results grid_failures_$net [catch {
    check_power_grid -net $net -error_file $reports/3_grid_$net.txt
  }]
}
set block_db [ord::get_db_block]
set open_supplies 0
foreach inst [$block_db getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "checks: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr open_supplies
    }
  }
}
dict set results unconnected_supply_pins $open_supplies

# Check macros: fixed, inside the core, on the manufacturing grid and apart
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block_db getCoreArea]
set illegal 0
set boxes {}
foreach inst [$block_db getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set reason ""
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIXED"} {
    set reason "not fixed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set reason "outside the core"
  } elseif {[$box xMin] % $grid || [$box yMin] % $grid} {
    set reason "off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      set reason "overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$reason ne ""} {
    puts "checks: macro [$inst getName] $reason"
    incr illegal
  }
}
dict set results illegal_macros $illegal
dict set results macros [llength $boxes]

# Write the counts, ended by a line that shows the report is whole
set channel [open $reports/3_checks.txt w]
dict for {name value} $results {
  puts $channel "$name $value"
}
puts $channel "end"
close $channel
puts "checks: wrote $reports/3_checks.txt"
