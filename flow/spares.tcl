# Spare cells for metal-only changes, in clusters along the data flow

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set strip [expr {round([[odb::dbDoubleProperty_find $block east_strip] getValue] * $dbu)}]
if {$::env(OUTLINE) eq "pqi_rev2"} {
  set usable_ux [$core xMax]
} else {
  set usable_ux [expr {[$core xMax] - $strip}]
}

# Contents. ASAP7 has no two-input multiplexer, so none is kept: a late mux
# is built from an AOI21 or OAI21 and an inverter.
set logic {
  NAND2x1 4 NOR2x1 4 AND2x2 2 OR2x2 2 AOI21x1 2 OAI21x1 2
  XOR2x1 2 XNOR2x1 2 INVx1 2 INVx2 2 BUFx2 2 BUFx4 2
}
set flops [dict create \
  csr {clk 4 axil_clk 4} \
  south {clk 8} \
  centre {clk 4} \
  channel {clk 2}]
# The south clusters nearest the record FIFO, the easternmost three, hold
# twice the AOI21, OAI21, XOR2 and XNOR2 of the others. A late change at
# the FIFO's write port is built mostly of these, and the record sequence
# change of release 2.1 had to take them from seven clusters.
set fifo_logic {
  NAND2x1 4 NOR2x1 4 AND2x2 2 OR2x2 2 AOI21x1 4 OAI21x1 4
  XOR2x1 4 XNOR2x1 4 INVx1 2 INVx2 2 BUFx2 2 BUFx4 2
}
set fifo_clusters 3
set flavour _ASAP7_75t_L
set flop_master SDFHx1
set tie_master TIELOx1

# Line-buffer columns west to east (A1, A2, B1, B2) and the small macros
set columns [dict create]
set band_top ""
set small_top ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    dict set columns [$box xMin] [$box xMax]
    if {$band_top eq "" || [$box yMin] < $band_top} {
      set band_top [$box yMin]
    }
  } elseif {$small_top eq "" || [$box yMax] > $small_top} {
    set small_top [$box yMax]
  }
}
set column_lx [lsort -integer [dict keys $columns]]
if {[llength $column_lx] != 4 || $small_top eq ""} {
  error "spares: expected four line-buffer columns and the small macros of the south band"
}
set edges {}
foreach lx $column_lx {
  lappend edges $lx [dict get $columns $lx]
}
lassign $edges a1_lx a1_ux a2_lx a2_ux b1_lx b1_ux b2_lx b2_ux
set column_height [expr {[$core yMax] - $band_top}]

# Cluster places: channel centre lines, the south band above the small
# macros, and the register block at the middle of the centre channel
set centre_x [expr {($a2_ux + $b1_lx) / 2}]
set middle_y [expr {$band_top + $column_height / 2}]
set clusters {}
set offset [expr {round(15.0 * $dbu)}]
lappend clusters [list csr_west csr [expr {$centre_x - $offset}] $middle_y]
lappend clusters [list csr_east csr [expr {$centre_x + $offset}] $middle_y]
lappend clusters [list csr_north csr $centre_x [expr {$middle_y + round(20.0 * $dbu)}]]

# The south row stands halfway between the small macros and the columns.
# Over a band more than twice the 30 um reach of a spare, the blob
# extractor gathers near the macros' pins rather than at mid-height, so the
# row stands half a reach above the macros.
set reach [expr {round(30.0 * $dbu)}]
if {$band_top - $small_top > 2 * $reach} {
  set south_y [expr {$small_top + $reach / 2}]
} else {
  set south_y [expr {($small_top + $band_top) / 2}]
}
set width [expr {$usable_ux - [$core xMin]}]
set count [expr {round($width / (30.0 * $dbu))}]
set mixes [dict create]
for {set index 0} {$index < $count} {incr index} {
  lappend clusters [list south_$index south [expr {[$core xMin] + round($width * ($index + 0.5) / $count)}] $south_y]
  if {$index >= $count - $fifo_clusters} {
    dict set mixes south_$index $fifo_logic
  }
}

# Every 60 um up the centre channel and every 120 um up channels A and B.
# The centre's middle slot is the register block's.
set count [expr {round($column_height / (60.0 * $dbu))}]
set index 0
for {set slot 0} {$slot < $count} {incr slot} {
  if {$slot == $count / 2} {
    continue
  }
  lappend clusters [list centre_$index centre $centre_x [expr {$band_top + round($column_height * ($slot + 0.5) / $count)}]]
  incr index
}
set count [expr {round($column_height / (120.0 * $dbu))}]
foreach name {a b} lx [list $a1_ux $b1_ux] ux [list $a2_lx $b2_lx] {
  for {set index 0} {$index < $count} {incr index} {
    lappend clusters [list channel_${name}_$index channel [expr {($lx + $ux) / 2}] \
      [expr {$band_top + round($column_height * ($index + 0.5) / $count)}]]
  }
}

# Free row pieces and the fixed cells on them (taps and end caps), by row
set pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Lowest free site at or after x for a cell of the given width in the row
# at y, with the row's orientation, or "" if there is none within ten widths
proc free_place {pieces taken y x width grid} {
  if {![dict exists $pieces $y]} {
    return ""
  }
  set limit [expr {$x + 10 * $width}]
  while {$x < $limit} {
    set piece ""
    foreach candidate [dict get $pieces $y] {
      lassign $candidate lx ux
      if {$x + $width <= $ux && ($piece eq "" || $lx < [lindex $piece 0])} {
        set piece $candidate
      }
    }
    if {$piece eq ""} {
      return ""
    }
    lassign $piece lx ux orient
    set x [expr {$lx + ((max($x, $lx) - $lx + $grid - 1) / $grid) * $grid}]
    if {$x + $width > $ux} {
      continue
    }
    set blocked ""
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
          set blocked [lindex $span 1]
        }
      }
    }
    if {$blocked eq ""} {
      return [list $x $orient]
    }
    set x $blocked
  }
  return ""
}

# Each cluster is a block two flops wide, flops first, filled row by row
# from the lower left and centred on its place
set block_width [expr {2 * [[$db findMaster $flop_master$flavour] getWidth]}]
set table {}
foreach cluster $clusters {
  lassign $cluster name kind x y
  set cells {}
  dict for {clock number} [dict get $flops $kind] {
    for {set index 0} {$index < $number} {incr index} {
      lappend cells [list $flop_master $clock]
    }
  }
  lappend cells [list $tie_master ""]
  set mix $logic
  if {[dict exists $mixes $name]} {
    set mix [dict get $mixes $name]
  }
  foreach {master number} $mix {
    for {set index 0} {$index < $number} {incr index} {
      lappend cells [list $master ""]
    }
  }
  set total 0
  foreach cell $cells {
    incr total [[$db findMaster [lindex $cell 0]$flavour] getWidth]
  }
  set rows [expr {($total + $block_width - 1) / $block_width}]
  set row_y [expr {[$core yMin] + round(($y - $rows * $row_height / 2.0 - [$core yMin]) / $row_height) * $row_height}]
  set start [expr {[$core xMin] + (($x - $block_width / 2 - [$core xMin]) / $site_width) * $site_width}]

  set index 0
  while {[llength $cells]} {
    if {$row_y >= [$core yMax] || $row_y - $y > 20 * $row_height * $rows} {
      error "spares: no room for cluster $name near [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um"
    }
    set place $start
    set used 0
    while {[llength $cells]} {
      lassign [lindex $cells 0] master clock
      set cell_width [[$db findMaster $master$flavour] getWidth]
      if {$used + $cell_width > $block_width} {
        break
      }
      set found [free_place $pieces $taken $row_y $place $cell_width $site_width]
      if {$found eq ""} {
        break
      }
      lassign $found place orient
      lappend table [list spare_${name}_$index $name $master$flavour $clock $place $row_y $orient]
      dict lappend taken $row_y [list $place [expr {$place + $cell_width}]]
      incr place $cell_width
      incr used $cell_width
      incr index
      set cells [lrange $cells 1 end]
    }
    incr row_y $row_height
  }
}

# The table: written for the base outline by make spare-table, and read
# back by both outlines, which must come to the same places
proc micron {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
set header "name,cluster,master,clock,x,y,orient"
set lines [lmap entry $table {
  lassign $entry name cluster master clock x y orient
  join [list $name $cluster $master $clock [micron $x] [micron $y] [dict get {R0 N MX FS} $orient]] ,
}]
set table_file $::env(SPARE_TABLE)
if {[info exists ::env(SPARE_TABLE_OUT)] && $::env(SPARE_TABLE_OUT) ne ""} {
  if {$::env(OUTLINE) eq "pqi_rev2"} {
    error "spares: the spare table comes from the base outline"
  }
  set channel [open $::env(SPARE_TABLE_OUT) w]
  puts $channel "# Generated by make spare-table[expr {$::env(OUTLINE) eq "pqi" ? "" : " OUTLINE=$::env(OUTLINE)"}]\
    (flow/spares.tcl on the floorplan of $::env(OUTLINE)); lower left corners in um"
  puts $channel $header
  puts $channel [join $lines \n]
  close $channel
  puts "spares: table of [llength $lines] cells written to $::env(SPARE_TABLE_OUT)"
} else {
  set channel [open $table_file]
  set committed [split [string trim [read $channel]] \n]
  close $channel
  if {![string match "# Generated by *" [lindex $committed 0]] || [lindex $committed 1] ne $header} {
    error "spares: $table_file is not a spare table"
  }
  set committed [lrange $committed 2 end]
  if {$committed ne $lines} {
    set index 0
    while {[lindex $lines $index] eq [lindex $committed $index]} {
      incr index
    }
    error "spares: the floorplan gives [llength $lines] cells for the table's [llength $committed],\
      first difference at row [expr {$index + 1}]: '[lindex $lines $index]' for '[lindex $committed $index]'"
  }
}

# Cells, each cluster's inputs on its own tie, outputs open
set scan_net [[$block findBTerm scan_en] getNet]
set ties [dict create]
set area 0
set flop_count 0
foreach entry $table {
  lassign $entry name cluster master clock x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  incr area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]

  if {![dict exists $ties $cluster]} {
    dict set ties $cluster [odb::dbNet_create $block spare_${cluster}_low]
  }
  set low [dict get $ties $cluster]
  if {[string match TIELO* $master]} {
    [$inst findITerm L] connect $low
    $inst setDoNotTouch 1
    continue
  }
  if {$clock ne ""} {
    # The flops stay free of dont_touch, because the scan-enable tree is
    # drawn again before repair and takes every SE pin off its net, which
    # the database refuses on a dont_touch cell. Being fixed, they cannot
    # move.
    [$inst findITerm D] connect $low
    [$inst findITerm SE] connect $scan_net
    [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
    incr flop_count
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $low
    }
  }
  $inst setDoNotTouch 1
}
dict for {cluster low} $ties {
  $low setDoNotTouch 1
}
global_connect

puts [format "spares: %d clusters, %d cells with %d flops, %.1f um2" \
  [dict size $ties] [llength $table] $flop_count [expr {double($area) / $dbu / $dbu}]]
foreach cluster $clusters {
  lassign $cluster name kind x y
  puts [format "spares: %-12s %-8s at %8.3f %8.3f" $name $kind [micron $x] [micron $y]]
}

# The register block stays around its spare clusters. Left free, its median
# cell place moved from 14 to 60 um above the middle of the centre channel
# between layouts of one netlist, past the reach of its spares.
set csr_area 0
foreach inst [$block getInsts] {
  if {[string match u_csr.* [$inst getName]]} {
    set master [$inst getMaster]
    incr csr_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
set fence_half [expr {round(double($csr_area) / ($b1_lx - $a2_ux) / 0.5 / 2 + 10.0 * $dbu)}]
set region [odb::dbRegion_create $block csr_fence]
odb::dbBox_create $region $a2_ux [expr {$middle_y - $fence_half}] $b1_lx [expr {$middle_y + $fence_half + round(20.0 * $dbu)}]
$region setRegionType [expr {"INCLUSIVE"}]
set fenced 0
foreach inst [$block getInsts] {
  if {[string match u_csr.* [$inst getName]] && ![$inst isFixed]} {
    $region addInst $inst
    incr fenced
  }
}
puts [format "spares: register block of %d cells held in %.3f to %.3f um" $fenced \
  [micron [expr {$middle_y - $fence_half}]] [micron [expr {$middle_y + $fence_half + round(20.0 * $dbu)}]]]
