# Congestion map of the global route over the clock-tree DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set height [expr {double([$die dy]) / $dbu}]

# Only the map is drawn
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
save_image -resolution [expr {$height / $::env(PICTURE_HEIGHT)}] \
  -area [list 0 0 [expr {double([$die dx]) / $dbu}] $height] $::env(PICTURE_PNG)
