# Picture of the routed DEF, signal wires over the cells
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set height [expr {double([$die dy]) / [$block getDbUnitsPerMicron]}]

# The supply straps would cover everything at this scale
save_image -resolution [expr {$height / $::env(PICTURE_HEIGHT)}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
