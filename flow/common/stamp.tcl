# Stage stamp

# Take the stage and the stamp file; BLOCK names the level
if {[llength $argv] != 2} {
  error "usage: BLOCK=name tclsh flow/common/stamp.tcl STAGE STAMP_FILE"
}
lassign $argv stage stamp
source flow/common/config.tcl
set settings_read {}
source flow/$block/setup.tcl

# Inputs of each stage, the output of the stage before among them
set common {flow/common/config.tcl flow/$block/setup.tcl}
set inputs [dict create \
  synth [list flow/common/synth.tcl {*}$rtl_files] \
  floorplan [list $build_dir/1_synth.v flow/common/floorplan.tcl flow/common/scan.tcl \
    flow/$block/floorplan.tcl flow/$block/pdn.tcl $sdc_file {*}$macro_lefs {*}[dict get $macro_libs SS]] \
  place [list $build_dir/2_floorplan.odb flow/common/place.tcl flow/common/scan.tcl $sdc_file] \
  cts [list $build_dir/3_place.odb flow/common/cts.tcl flow/common/corners.tcl flow/$block/clock.tcl \
    $sdc_file {*}[concat {*}[dict values $macro_libs]]] \
  route [list $build_dir/4_cts.odb flow/common/route.tcl flow/common/corners.tcl $sdc_file \
    {*}[glob -nocomplain flow/$block/route.tcl flow/$block/route_*.tcl flow/$block/parasitics.tcl] \
    {*}[concat {*}[dict values $macro_libs]]] \
  eco [list $build_dir/5_route.odb $build_dir/5_route.spef flow/common/eco.tcl flow/common/corners.tcl $sdc_file \
    {*}[glob -nocomplain flow/$block/eco.tcl flow/$block/eco_*.tcl flow/$block/parasitics.tcl] \
    {*}[glob -nocomplain flow/$block/clock_balance.tcl flow/$block/route_clock_balance.tcl] \
    {*}[concat {*}[dict values $macro_libs]]] \
  finish [list $build_dir/5_eco.odb flow/common/finish.tcl flow/common/corners.tcl flow/common/stream_gds.py \
    {*}[glob -nocomplain flow/$block/parasitics.tcl] \
    $sdc_file {*}[concat {*}[dict values $macro_libs]]] \
  views [list flow/common/views.tcl $sdc_file {*}[concat {*}[dict values $macro_libs]]]]
if {[info exists stage_inputs] && [dict exists $stage_inputs $stage]} {
  dict lappend inputs $stage {*}[dict get $stage_inputs $stage]
}
# A level whose ECO runs touch-up rounds in sessions of their own
# (flow/LEVEL/eco_touch_up*.tcl) keys the main round's database by the
# stage's inputs other than those rounds' files,
dict set inputs eco_main [lsearch -all -inline -not -regexp [concat [dict get $inputs eco] [expr {[info exists stage_inputs] && [dict exists $stage_inputs eco] ? [dict get $stage_inputs eco] : {}}]] {/eco_touch_up[^/]*\.tcl$}]
# and its repairs (the database written ahead of the detailed route) by
# those inputs other than the route's own sessions
dict set inputs eco_main_repair [lsearch -all -inline -not -regexp [dict get $inputs eco_main] {/eco_(route|report)\.tcl$}]
if {![dict exists $inputs $stage]} {
  error "stamp: unknown stage $stage"
}

# Hash the files and the settings taken from the environment
set files [lsort -unique [concat [subst $common] [dict get $inputs $stage]]]
foreach file $files {
  if {![file isfile $file]} {
    error "stamp: $stage input $file is missing"
  }
}
set text [exec sha256sum {*}$files]
append text "\nsettings $settings_read"
set hash [lindex [exec sha256sum << $text] 0]

# Rewrite the stamp only when the hash differs, so that make sees a change
set old ""
if {[file exists $stamp]} {
  set channel [open $stamp]
  set old [string trim [read $channel]]
  close $channel
}
if {$hash ne $old} {
  file mkdir [file dirname $stamp]
  set channel [open $stamp w]
  puts $channel $hash
  close $channel
  puts "stamp: $block $stage inputs changed"
}
