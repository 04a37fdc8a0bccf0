# Abstract and timing views of a placed block, one per session

source flow/common/config.tcl
source flow/$block/setup.tcl
set_thread_count $threads
set view $::env(VIEW)
file mkdir $build_dir/views

# Abstract with every pin and obstruction
if {$view eq "lef"} {
  read_db $build_dir/3_place.odb
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$block.lef
  puts "views: wrote $build_dir/views/$block.lef"
  exit
}

# Timing model of one corner, from constraints without input drivers
read_libraries $view
read_db $build_dir/3_place.odb
set views_without_drivers 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${block}_$view -cell_name $block $build_dir/views/${block}_$view.lib
puts "views: wrote $build_dir/views/${block}_$view.lib"
