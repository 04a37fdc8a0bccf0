# Abstract and timing views of a block, one per session

source flow/common/config.tcl
source flow/$block/setup.tcl
set_thread_count $threads
set view $::env(VIEW)
set database $build_dir/$views_source.odb
file mkdir $build_dir/views

# Abstract with every pin and obstruction
if {$view eq "lef"} {
  read_db $database
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$block.lef
  puts "views: wrote $build_dir/views/$block.lef from $database"
  exit
}

# Constraints of one mode with every value resolved, so that the file reads
# nothing else. The mean clock arrivals are taken on the extracted tree at
# every corner, as sign-off takes them.
if {$view eq "sdc"} {
  source flow/common/corners.tcl
  set sdc_mode [setting VIEW_MODE func]
  read_corners {SS TT FF}
  read_db $database
  foreach corner {SS TT FF} {
    read_spef -corner $corner $build_dir/$views_source.spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set written $build_dir/views/${block}_$sdc_mode.sdc
  write_sdc -no_timestamp -digits 4 $written
  set channel [open $written]
  set text [read $channel]
  close $channel
  if {[regexp -line {^\s*source\M} $text]} {
    error "views: $written sources another file"
  }
  puts "views: wrote $written from $database"
  exit
}

# Take the model from a built clock tree only. On the placed block the root
# gate drives every flop through one unbuffered net, whose delay of about
# 3 ns would stand in the model as the clock's insertion delay.
if {[string match {[123]_*} $views_source]} {
  error "views: $views_source has no clock tree, so its timing model would be wrong"
}

# Timing model of one corner, on the built tree with extracted parasitics
# where the stage wrote them, from constraints without input drivers
read_libraries $view
read_db $database
set views_without_drivers 1
if {[info exists ::env(VIEW_MODE)]} {
  set sdc_mode [setting VIEW_MODE func]
}
set ::clock_tree_built 1
read_sdc $sdc_file
if {[file exists $build_dir/$views_source.spef]} {
  read_spef $build_dir/$views_source.spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
write_timing_model -library_name ${block}_$view -cell_name $block $build_dir/views/${block}_$view.lib
puts "views: wrote $build_dir/views/${block}_$view.lib from $database"
