# Outline from the pin table, starting utilization from the synthesized netlist

set start_utilization 0.43
set rev2_utilization 0.48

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

# The outline is frozen at hand-off, so the base core is the pin table's.
# It was sized at 43% starting utilization and a 3.6 aspect over the netlist
# of release 1.1. The netlist for the new base layers gives a core one site
# narrower by that rule, which would move every pin.
source [file join [file dirname [info script]] pin_table.tcl]
foreach fields [pin_table_rows floorplan] {
  lassign $fields name side layer x y width height
  if {$side eq "outline"} {
    dict set outline $name [list $width $height]
  }
}
lassign [dict get $outline core] core_width core_height
lassign [dict get $outline die] die_width die_height

# The second outline keeps the height and gives up the east strip that
# raises the starting utilization to 48%.
set strip [expr {$core_width * (1.0 - $start_utilization / $rev2_utilization)}]
set strip [expr {ceil($strip / $site_width) * $site_width}]
if {$::env(OUTLINE) eq "pqi_rev2"} {
  set core_width [expr {$core_width - $strip}]
  set die_width [expr {$die_width - $strip}]
}

# The margin holds the pins and is a whole number of rows and sites
set margin [expr {($die_height - $core_height) / 2}]
if {abs($margin - 10 * $row_height) > 1e-6 || abs($die_width - $core_width - 2 * $margin) > 1e-6} {
  error "floorplan: the pin table's die and core do not leave a margin of ten rows"
}

puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um (%s)" \
  $core_width $core_height $die_width $die_height $::env(OUTLINE)]
puts [format "floorplan: starting utilization %.1f%%, east strip %.3f um" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $strip]

odb::dbDoubleProperty_create $block east_strip $strip

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# The revision's tie cells give the ID its low byte, which a metal-only
# change rewires. They and their nets are held from here on, ahead of the
# tie fanout repair of this step, which may replace tie cells.
set ties 0
foreach inst [$block getInsts] {
  if {[string match u_csr.u_revision.*u_tie [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr ties
  }
}
if {$ties != 8} {
  error "floorplan: $ties revision tie cells, expected 8"
}
puts "floorplan: $ties revision tie cells and their nets held"
