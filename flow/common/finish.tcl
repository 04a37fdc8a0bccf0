# Final stage: database, DEF, GDS, netlist and parasitics

source flow/common/config.tcl
source flow/$block/setup.tcl
source flow/common/corners.tcl
set_thread_count $threads
set reports $build_dir/reports
file mkdir $reports

read_corners $repair_corners
read_db $build_dir/5_eco.odb
set ::clock_tree_built 1
# A level's early parasitics (flow/LEVEL/parasitics.tcl), where it has
# them, come ahead of the constraints: the port budgets count from the
# register nearest the mean clock arrival (at_mean_arrival), which is chosen
# once, when the constraints are read, and sign-off chooses it on extracted
# parasitics.
set early_spef $build_dir/5_eco.spef
if {[file exists flow/$block/parasitics.tcl]} {
  source flow/$block/parasitics.tcl
}
read_sdc $sdc_file

# Swap the driver of each slew miss to the fastest Vt of the same cell, on
# the ECO's parasitics at each corner. The flavours share one footprint and
# one pin layout, so the swap needs no placement or routing. The tile's
# post-ECO sign-off run had two output ports driven by INVx1 (RVT) at 339
# and 321 ps against 320 ps.
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/5_eco.spef
}
set fastest_vt [lindex [lsort -command {apply {{a b} {
  expr {[lsearch {SLVT LVT RVT} $a] - [lsearch {SLVT LVT RVT} $b]}
}}} $vt_flavours] 0]
set swapped {}
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
    continue
  }
  # OpenSTA prints names without the database's escapes before brackets
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "finish: no instance $inst_name for the slew miss at $pin_name"
  }
  # A miss at an input is mended at the net's driver
  set pin [$inst findITerm $pin_name]
  if {$pin eq "NULL"} {
    error "finish: no pin $pin_name on $inst_name"
  }
  if {![$pin isOutputSignal]} {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      puts "finish: the net at $inst_name/$pin_name has no driving cell; left as it is"
      continue
    }
    set inst [$driver getInst]
    set pin_name "$pin_name, driven from [$inst getName]/[[$driver getMTerm] getName]"
  }
  if {[$inst getName] in $swapped} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[A-Z]+$} $master_name "_ASAP7_75t_[dict get $vt_tags $fastest_vt]" faster_name]
      || $faster_name eq $master_name} {
    continue
  }
  set faster [[ord::get_db] findMaster $faster_name]
  if {$faster eq "NULL" || [$faster getWidth] != [[$inst getMaster] getWidth]} {
    continue
  }
  $inst swapMaster $faster
  lappend swapped [$inst getName]
  puts "finish: [$inst getName] $master_name to $faster_name for slew at $pin_name"
}
puts "finish: swapped [llength $swapped] slew drivers to $fastest_vt"

# Write the DEF and the netlist without taps and fill
write_def $build_dir/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# Give KLayout the platform's technology file with this block's LEFs. The
# paths are absolute, because KLayout reads relative ones from the DEF's
# folder and drops the vias, with only a warning, when they miss.
set channel [open $platform_dir/KLayout/asap7.lyt]
set lyt [read $channel]
close $channel
set lefs [concat [list $tech_lef] [cell_lefs $vt_flavours] $macro_lefs]
set lef_elements [join [lmap lef $lefs {string cat "<lef-files>" [file normalize $lef] "</lef-files>"}] ""]
regsub {<lef-files>.*?</lef-files>} $lyt $lef_elements lyt
set channel [open $build_dir/klayout.lyt w]
puts -nonewline $channel $lyt
close $channel

# Stream the GDS with the cells' own layouts as instances
set gds_files [lmap vt $vt_flavours {string cat $platform_dir/gds/asap7sc7p5t_28_ [dict get $vt_tags $vt] _220121a.gds}]
if {[info exists macro_gds]} {
  lappend gds_files {*}$macro_gds
}
set empty_cells [expr {[info exists macro_without_gds] ? $macro_without_gds : {}}]
exec klayout -b -r flow/common/stream_gds.py \
  -rd top=$top_module \
  -rd def_file=$build_dir/6_final.def \
  -rd tech_file=$build_dir/klayout.lyt \
  -rd gds_files=[join $gds_files " "] \
  -rd empty_cells=[join $empty_cells " "] \
  -rd out_file=$build_dir/6_final.gds >@ stdout 2>@ stderr

# Write the database before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
puts "finish: wrote $build_dir/6_final.odb"

# Extract parasitics and report the final slack at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_corner_slack $repair_corners $reports/6_slack.txt
report_clock_arrivals $repair_corners $reports/6_clock_tree.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $reports/6_timing_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $reports/6_timing_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.txt

# Count instances, Vt flavours and the core's utilization, with the taps
# and without the fill
set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]
set counts [dict create instances 0 fill 0 taps 0 L 0 R 0 SL 0]
set cell_area 0.0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  dict incr counts instances
  if {[$master getType] eq "CORE_SPACER"} {
    dict incr counts fill
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> tag]} {
    dict incr counts $tag
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set placed [expr {[dict get $counts instances] - [dict get $counts fill]}]
set core [$block_db getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set channel [open $reports/6_summary.txt w]
dict for {name value} $counts {
  puts $channel "$name $value"
}
puts $channel [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts SL] / $placed}]]
puts $channel [format "cell_area_um2 %.1f" $cell_area]
puts $channel [format "core_area_um2 %.1f" $core_area]
puts $channel [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $core_area}]]
close $channel
foreach file {6_slack 6_clock_tree 6_summary} {
  puts "finish: [string trim [exec cat $reports/$file.txt]]"
}
