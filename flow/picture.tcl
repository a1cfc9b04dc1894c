# Picture of a placed DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set height [expr {double([$die dy]) / [$block getDbUnitsPerMicron]}]

# Cells are too small to see at this scale, so their density is drawn as a
# heat map, and the supply straps are left out.
gui::set_heatmap Placement rebuild
save_image -resolution [expr {$height / $::env(PICTURE_HEIGHT)}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Placement Density" true] \
  $::env(PICTURE_PNG)
