# Rows cut around the macros and their pin-side keep-outs, then taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

# Each macro with the row halo around it, and each hard blockage as it is
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set step [$site getWidth]
  set low [$box xMin]
  set high [$box xMax]
  set blocked {}
  foreach other $boxes {
    lassign $other lx ly ux uy
    if {$ly < [$box yMax] && $uy > [$box yMin] && $lx < $high && $ux > $low} {
      lappend blocked [list $lx $ux]
    }
  }
  if {$blocked eq ""} {
    continue
  }

  # Free stretches of the row, on its own site grid
  set pieces {}
  set x $low
  foreach stretch [lsort -integer -index 0 $blocked] {
    lassign $stretch lx ux
    if {$lx > $x} {
      lappend pieces $x $lx
    }
    set x [expr {max($x, $ux)}]
  }
  if {$high > $x} {
    lappend pieces $x $high
  }

  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  incr cut
  set index 0
  foreach {start end} $pieces {
    set start [expr {$low + int(ceil(double($start - $low) / $step)) * $step}]
    set sites [expr {($end - $start) / $step}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$index $site $start $y $orient HORIZONTAL $sites $step
      incr index
    }
  }
}
puts "tapcell: $cut rows cut around [llength $boxes] macros and keep-outs"

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0 \
  -halo_width_y 0
