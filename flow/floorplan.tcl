# Outline from the synthesized netlist

set start_utilization 0.43
set rev2_utilization 0.48
set aspect 3.6

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core at the starting utilization, 3.6 times as tall as wide
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
set core_width [expr {sqrt($core_area / $aspect)}]
set core_height [expr {$aspect * $core_width}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# The second outline keeps the height and gives up the east strip that
# raises the starting utilization to 48%.
set strip [expr {$core_width * (1.0 - $start_utilization / $rev2_utilization)}]
set strip [expr {ceil($strip / $site_width) * $site_width}]
if {$::env(OUTLINE) eq "pqi_rev2"} {
  set core_width [expr {$core_width - $strip}]
}

# The margin holds the pins and is a whole number of rows and sites
set margin [expr {10 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um (%s)" \
  $core_width $core_height $die_width $die_height $::env(OUTLINE)]
puts [format "floorplan: starting utilization %.1f%%, east strip %.3f um" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $strip]

odb::dbDoubleProperty_create $block east_strip $strip

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
