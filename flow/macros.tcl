# Macro placement: line buffer in four columns under the north edge, small macros in the south band

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set ::site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

set strip [[odb::dbDoubleProperty_find $block east_strip] getValue]
if {$::env(OUTLINE) eq "pqi_rev2"} {
  set usable_ux $core_ux
} else {
  set usable_ux [expr {$core_ux - $strip}]
}

# Rules. Half of the vertical tracks beside a pin edge are kept for wires
# that pass along the channel. A row piece shorter than 14 um beside a macro
# gets no tap cell, so no gap is left narrower than that.
set back_halo $::env(MACRO_ROWS_HALO_X)
set escape_share 0.5
set shortest_row 14.0
set density $::env(PLACE_DENSITY)

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc size_of {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Signal pins of a master and the long edge that they sit on in R0
proc signal_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins $mterm
  }
  return $pins
}

proc pin_edge {master} {
  set total 0.0
  set count 0
  foreach mterm [signal_pins $master] {
    set box [$mterm getBBox]
    set total [expr {$total + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  if {$total / $count < [$master getWidth] / 2.0} {
    return west
  }
  return east
}

proc facing {master direction} {
  if {[pin_edge $master] eq $direction} {
    return R0
  }
  return MY
}

# Vertical escape tracks per micron on the layers that can leave a pin edge
set tracks 0.0
foreach name {M3 M5} {
  set layer [$tech findLayer $name]
  set tracks [expr {$tracks + double($dbu) / [$layer getPitch]}]
}
set ::escape_tracks [expr {$tracks * $escape_share}]

# Each signal pin gets its own escape track inside the keep-out
proc pin_halo {master} {
  return [snap_up [expr {[llength [signal_pins $master]] / $::escape_tracks}] $::site_width]
}

proc unit_area {pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match $pattern [$inst getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# The router reaches a macro pin only if it lies on a track of its layer,
# so a macro moves by less than one M4 pitch (down under the north edge, up
# from the south edge) to bring its pins onto the tracks.
proc on_tracks {master y direction} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  set lines [$grid getGridY]
  set origin [lindex $lines 0]
  set pitch [expr {[lindex $lines 1] - $origin}]
  set box [[lindex [[lindex [signal_pins $master] 0] getMPins] 0] getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  set steps [expr {(round($y * $dbu) + $centre - $origin) / double($pitch)}]
  set steps [expr {$direction eq "down" ? floor($steps) : ceil($steps)}]
  return [expr {($origin + $steps * $pitch - $centre) / double($dbu)}]
}

proc place {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macros: %-48s %-3s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

# Pin-side keep-out, as tall as the macro
proc keep_out {inst width} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set edge [pin_edge [$inst getMaster]]
  if {$edge eq "west" && [$inst getOrient] eq "MY" || $edge eq "east" && [$inst getOrient] eq "R0"} {
    set lx [$box xMax]
    set ux [expr {[$box xMax] + round($width * $dbu)}]
  } else {
    set lx [expr {[$box xMin] - round($width * $dbu)}]
    set ux [$box xMin]
  }
  odb::dbBlockage_create $block $lx [$box yMin] $ux [$box yMax]
}

# Find the macros
set line_buffer [dict create]
set run_lists {}
set feature_table {}
set record_fifo {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram7_2048x39"} {
    regexp {g_bank\\?\[(\d+)\\?\].*g_slot\\?\[(\d+)\\?\]} $name -> bank slot
    dict set line_buffer $bank $slot $inst
  } elseif {$master eq "fakeram7_256x32"} {
    lappend run_lists $inst
  } elseif {$master eq "fakeram7_128x64" && [string match u_recout* $name]} {
    lappend record_fifo $inst
  } elseif {$master eq "fakeram7_128x64"} {
    lappend feature_table $inst
  }
}
set run_lists [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $run_lists]
set feature_table [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $feature_table]
set slots [dict size [dict get $line_buffer 0]]
if {[dict size $line_buffer] != 2 || [llength $run_lists] != 2 || [llength $feature_table] != 2 || [llength $record_fifo] != 1} {
  error "macros: expected two line-buffer banks, two run lists, two feature-table halves and one record FIFO"
}

# Line-buffer columns and channels
set line_master [[dict get $line_buffer 0 0] getMaster]
lassign [size_of $line_master] line_width line_height
set slots_per_column [expr {$slots / 2}]
set stack_height [expr {$slots_per_column * $line_height}]
set line_halo [pin_halo $line_master]
set channel_logic [expr {[unit_area u_linebuf*] / 2.0 / ($stack_height * $density)}]
set channel [snap_up [expr {2 * $line_halo + max($shortest_row, $channel_logic)}] $::site_width]
set centre [expr {$usable_ux - $core_lx - 4 * $line_width - 2 * $channel}]
set centre_logic [expr {([unit_area *] - [unit_area u_linebuf*] - [unit_area u_blob*] - [unit_area u_recout*]) / ($stack_height * $density)}]
puts [format "macros: escape tracks %.1f per um, line-buffer pin halo %.3f um, back halo %.3f um" $::escape_tracks $line_halo $back_halo]
puts [format "macros: channels A and B %.3f um (logic needs %.3f um), centre %.3f um (logic needs %.3f um)" \
  $channel $channel_logic $centre $centre_logic]
if {$centre < $shortest_row + 2 * $back_halo} {
  error "macros: the centre channel is too narrow"
}

set column_a1 $core_lx
set column_a2 [expr {$column_a1 + $line_width + $channel}]
set column_b2 [expr {$usable_ux - $line_width}]
set column_b1 [expr {$column_b2 - $channel - $line_width}]

# Channel A takes slots 0 to 3 from north to south, channel B slots 4 to 7
# from south to north, so that slot 3 writes into slot 4 along the bottom row.
# Stacked macros are kept two M4 pitches apart. Their obstructions are
# wide metal, which wants 72 nm of space on M4, and snapping alone left
# gaps of 8 nm.
set stack_gap [expr {2.0 * [[$tech findLayer M4] getPitch] / $dbu}]
set y [expr {$core_uy + $stack_gap}]
for {set row 0} {$row < $slots_per_column} {incr row} {
  set y [on_tracks $line_master [expr {$y - $line_height - $stack_gap}] down]
  set slot_a $row
  set slot_b [expr {$slots - 1 - $row}]
  place [dict get $line_buffer 0 $slot_a] $column_a1 $y [facing $line_master east]
  place [dict get $line_buffer 1 $slot_a] $column_a2 $y [facing $line_master west]
  place [dict get $line_buffer 0 $slot_b] $column_b1 $y [facing $line_master east]
  place [dict get $line_buffer 1 $slot_b] $column_b2 $y [facing $line_master west]
}
foreach bank {0 1} {
  dict for {slot inst} [dict get $line_buffer $bank] {
    keep_out $inst $line_halo
  }
}

# South band, laid from the east end of the usable width towards the west:
# record FIFO, its logic and the record pins, feature table, run lists.
set band [expr {$y - $core_ly}]
set fifo_master [[lindex $record_fifo 0] getMaster]
set table_master [[lindex $feature_table 0] getMaster]
set list_master [[lindex $run_lists 0] getMaster]
lassign [size_of $fifo_master] fifo_width fifo_height
lassign [size_of $table_master] table_width table_height
lassign [size_of $list_master] list_width list_height
set fifo_halo [pin_halo $fifo_master]
set table_halo [pin_halo $table_master]
set list_halo [pin_halo $list_master]
if {$list_height + 2 * $back_halo > $band} {
  error "macros: the south band is lower than a run list"
}

set record_pins [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] rec_*]]
set record_span [expr {2.0 * $record_pins * [[$tech findLayer M5] getPitch] / $dbu}]
set table_gap [snap_up [expr {2 * $table_halo + $shortest_row}] $::site_width]
set list_gap [snap_up [expr {2 * $list_halo + $shortest_row}] $::site_width]
set fifo_gap [snap_up [expr {$fifo_halo + max($record_span, $shortest_row) + $back_halo}] $::site_width]
set back_gap [snap_up [expr {$shortest_row + 2 * $back_halo}] $::site_width]
puts [format "macros: south band %.3f um, pin halos %.3f (record FIFO) %.3f (feature table) %.3f (run lists) um" \
  $band $fifo_halo $table_halo $list_halo]
puts [format "macros: gaps %.3f (FIFO logic and %d record pins) %.3f (feature table) %.3f (run lists) %.3f (back to back) um" \
  $fifo_gap $record_pins $table_gap $list_gap $back_gap]

set y [on_tracks $fifo_master $core_ly up]
set x [expr {$usable_ux - $fifo_width}]
place [lindex $record_fifo 0] $x $y [facing $fifo_master west]
set x [expr {$x - $fifo_gap - $table_width}]
place [lindex $feature_table 1] $x $y [facing $table_master west]
set x [expr {$x - $table_gap - $table_width}]
place [lindex $feature_table 0] $x $y [facing $table_master east]
# The run lists follow in the same row where it has room for them and for
# logic west of them. Otherwise they stand over the feature-table halves,
# pins facing each other across the table gap, one strap period above them
# so that wires can pass between the tiers.
set tier_gap 5.4
set table_x $x
set row_x [expr {$x - $back_gap - $list_width - $list_gap - $list_width}]
if {$row_x - $core_lx >= $back_gap} {
  set y [on_tracks $list_master $core_ly up]
  set x [expr {$x - $back_gap - $list_width}]
  place [lindex $run_lists 1] $x $y [facing $list_master west]
  set x [expr {$x - $list_gap - $list_width}]
  place [lindex $run_lists 0] $x $y [facing $list_master east]
  set west_room [expr {$x - $core_lx}]
  puts [format "macros: %.3f um free west of the run lists" $west_room]
} else {
  set y [on_tracks $list_master [expr {$y + $table_height + $tier_gap}] up]
  place [lindex $run_lists 0] [expr {$table_x + $table_width - $list_width}] $y [facing $list_master east]
  place [lindex $run_lists 1] [expr {$table_x + $table_width + $table_gap}] $y [facing $list_master west]
  set west_room [expr {$table_x - $core_lx}]
  puts [format "macros: run lists over the feature table, %.3f um free west of it (one row would leave %.3f um)" \
    $west_room [expr {$row_x - $core_lx}]]
}
if {$west_room < $back_gap} {
  error "macros: the south band is too narrow"
}

keep_out [lindex $record_fifo 0] $fifo_halo
foreach inst $feature_table {
  keep_out $inst $table_halo
}
foreach inst $run_lists {
  keep_out $inst $list_halo
}

# Where the record pins go, for the pin script
odb::dbDoubleProperty_create $block record_pins_ux [expr {$usable_ux - $fifo_width - $fifo_halo}]
