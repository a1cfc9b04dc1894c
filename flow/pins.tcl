# Pins: camera and clocks west, reference east at the same heights, records south, bus and test north

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

set strip [[odb::dbDoubleProperty_find $block east_strip] getValue]
if {$::env(OUTLINE) eq "pqi_rev2"} {
  set usable_ux $core_ux
} else {
  set usable_ux [expr {$core_ux - $strip}]
}

# Horizontal pins on M6 tracks that no supply strap touches
set layer [$tech findLayer M6]
set pin_width [expr {double([$layer getWidth]) / $dbu}]
set clearance [expr {double([$layer getSpacing]) / $dbu + $pin_width / 2.0}]
set pin_pitch [expr {2.0 * [$layer getPitch] / $dbu}]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer} {
        lappend straps [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
      }
    }
  }
}

set tracks {}
set grid [$block findTrackGrid $layer]
foreach y [$grid getGridY] {
  set y [expr {double($y) / $dbu}]
  if {$y < $core_ly || $y > $core_uy} {
    continue
  }
  set free 1
  foreach {low high} $straps {
    if {$y > $low - $clearance && $y < $high + $clearance} {
      set free 0
      break
    }
  }
  if {$free && ([llength $tracks] == 0 || $y - [lindex $tracks end] > $pin_pitch - 1e-6)} {
    lappend tracks $y
  }
}

# West slots from south to north, with the clocks in the middle; the east
# edge repeats them slot for slot.
set west {}
for {set bit 0} {$bit < 18} {incr bit} {
  lappend west cam_data\[$bit\]
}
lappend west clk axil_clk
for {set bit 18} {$bit < 36} {incr bit} {
  lappend west cam_data\[$bit\]
}
lappend west cam_sol cam_sof cam_valid
set east {}
foreach name $west {
  switch -glob $name {
    cam_* {lappend east [string map {cam_ ref_} $name]}
    clk {lappend east ref_ready}
    default {lappend east ""}
  }
}

set middle [expr {($core_ly + $core_uy) / 2.0}]
set nearest 0
for {set index 0} {$index < [llength $tracks]} {incr index} {
  if {abs([lindex $tracks $index] - $middle) < abs([lindex $tracks $nearest] - $middle)} {
    set nearest $index
  }
}
set first [expr {$nearest - [llength $west] / 2}]

set die_lx [expr {double([$die xMin]) / $dbu}]
set die_ux [expr {double([$die xMax]) / $dbu}]
for {set slot 0} {$slot < [llength $west]} {incr slot} {
  set y [lindex $tracks [expr {$first + $slot}]]
  place_pin -pin_name [lindex $west $slot] -layer M6 -location [list $die_lx $y] -force_to_die_boundary
  set name [lindex $east $slot]
  if {$name ne ""} {
    place_pin -pin_name $name -layer M6 -location [list $die_ux $y] -force_to_die_boundary
  }
}
puts [format "pins: west and east from %.3f to %.3f um, middle of the core at %.3f um" \
  [lindex $tracks $first] [lindex $tracks [expr {$first + [llength $west] - 1}]] $middle]

# Open stretches of the north edge between the line-buffer columns. Macros
# sit up to one M4 pitch off the core edge, to keep their pins on tracks.
set near [expr {2 * [[$tech findLayer M4] getPitch]}]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} {
    continue
  }
  set box [$inst getBBox]
  if {[$core yMax] - [$box yMax] < $near} {
    lappend columns [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}
set spans {}
set x $core_lx
foreach column [lsort -real -index 0 $columns] {
  lassign $column low high
  if {$low > $x} {
    lappend spans $x $low
  }
  set x [expr {max($x, $high)}]
}
if {$usable_ux > $x + 1.0} {
  lappend spans $x $usable_ux
}
odb::dbStringProperty_create $block north_spans $spans

set centre {}
foreach {low high} $spans {
  if {$centre eq "" || $high - $low > [lindex $centre 1] - [lindex $centre 0]} {
    set centre [list $low $high]
  }
}
puts [format "pins: north spans %s, bus and test pins over %.3f to %.3f um" $spans {*}$centre]

set_io_pin_constraint -pin_names {axil_* rst_n axil_rst_n test_mode scan_en} -region top:[join $centre -]

# Records beside the record FIFO, clear of the east strip
set record_ux [[odb::dbDoubleProperty_find $block record_pins_ux] getValue]
set record_lx $core_lx
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] - [$core yMin] < $near && [$box xMax] / double($dbu) < $record_ux} {
    set record_lx [expr {max($record_lx, double([$box xMax]) / $dbu)}]
  }
}
set_io_pin_constraint -pin_names {rec_*} -region bottom:$record_lx-$record_ux
puts [format "pins: records over %.3f to %.3f um" $record_lx $record_ux]

# The second outline takes its north and south pins from the base outline's
# placed DEF, so that they sit exactly where the base has them. The pin
# placer alone put some of them elsewhere.
if {$::env(OUTLINE) eq "pqi_rev2"} {
  set channel [open $::env(BASE_PINS_DEF)]
  set text [read $channel]
  close $channel
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units
  regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins
  set die_uy [$die yMax]
  set copied 0
  foreach entry [split $pins ";"] {
    if {![regexp {^\s*-\s+(\S+).*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} \
        $entry -> name layer x1 y1 x2 y2 x y]} {
      continue
    }
    set y_dbu [expr {round(double($y) / $def_units * $dbu)}]
    if {abs($y_dbu - [$die yMin]) > $dbu && abs($die_uy - $y_dbu) > $dbu} {
      continue
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {double($x) / $def_units}] [expr {double($y) / $def_units}]] \
      -pin_size [list [expr {double($x2 - $x1) / $def_units}] [expr {double($y2 - $y1) / $def_units}]]
    incr copied
  }
  puts "pins: $copied north and south pins copied from $::env(BASE_PINS_DEF)"
}
