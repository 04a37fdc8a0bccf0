# Layout picture of a database for the run records
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Show cells and the upper supply straps, hide the lower metal
gui::set_display_controls "Layers/*" visible false
foreach layer [split [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : "M6"}] " "] {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
# A heat map on top, by its name in the display controls (for example
# "Placement Density"), where PICTURE_HEATMAP asks for one
if {[info exists ::env(PICTURE_HEATMAP)] && $::env(PICTURE_HEATMAP) ne ""} {
  gui::set_display_controls "Heat Maps/$::env(PICTURE_HEATMAP)" visible true
}

# Write the whole die at the given microns per pixel
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) [file normalize $::env(PICTURE_OUT)]
exit
