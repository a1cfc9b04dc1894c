# Places in fill, locked legalization and violation counts

# Each cell into the nearest run of fill that is wide enough, with only the
# fill under it removed; places are centres in database units
proc eco_place_in_fill {cells places} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y [list $row [[$row getSite] getWidth] [$row getOrient]]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set bottom [tcl::mathfunc::min {*}[dict keys $rows]]
  set fillers [dict create]
  foreach filler [$block getInsts] {
    if {[[$filler getMaster] getType] eq "CORE_SPACER"} {
      set box [$filler getBBox]
      dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $filler]
    }
  }
  dict for {y items} $fillers {
    dict set fillers $y [lsort -integer -index 0 $items]
  }

  set removed 0
  foreach inst $cells place $places {
    lassign $place x y
    set width [[$inst getMaster] getWidth]
    if {[[$inst getMaster] getHeight] != $row_height} {
      error "eco place: [$inst getName] is not one row high"
    }
    set best ""
    set base [expr {$bottom + round(double($y - $row_height / 2 - $bottom) / $row_height) * $row_height}]
    for {set reach 4} {$reach <= 64 && $best eq ""} {incr reach 4} {
      for {set step -$reach} {$step <= $reach} {incr step} {
        set row_y [expr {$base + $step * $row_height}]
        if {![dict exists $fillers $row_y]} {
          continue
        }
        set rise [expr {abs($row_y + $row_height / 2 - $y)}]
        set site [lindex [dict get $rows $row_y] 1]
        set start ""
        set end ""
        foreach item [concat [dict get $fillers $row_y] {{{} {} {}}}] {
          lassign $item left right
          if {$left ne "" && $end ne "" && $left == $end} {
            set end $right
            continue
          }
          if {$end ne "" && $end - $start >= $width} {
            set slot [expr {$start + round(double($x - $width / 2 - $start) / $site) * $site}]
            set slot [expr {max($start, min($end - $width, $slot))}]
            set slot [expr {$start + (($slot - $start) / $site) * $site}]
            set cost [expr {$rise + abs($slot + $width / 2 - $x)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $row_y $slot]
            }
          }
          set start $left
          set end $right
        }
      }
    }
    if {$best eq ""} {
      error "eco place: no free run of fill for [$inst getName]"
    }
    lassign $best cost row_y slot
    set kept {}
    foreach item [dict get $fillers $row_y] {
      lassign $item left right filler
      if {$right > $slot && $left < $slot + $width} {
        odb::dbInst_destroy $filler
        incr removed
      } else {
        lappend kept $item
      }
    }
    dict set fillers $row_y $kept
    $inst setOrient [lindex [dict get $rows $row_y] 2]
    $inst setLocation $slot $row_y
    $inst setPlacementStatus PLACED
  }
  return $removed
}

# Locks every placed cell but the given ones. Cells are kept by name, since
# fill may be removed before eco_unlock.
proc eco_lock {cells} {
  set free [dict create]
  foreach inst $cells {
    dict set free $inst 1
  }
  set fixed [dict create]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $free $inst]} {
      continue
    }
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set fixed [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  return [list $fixed $locked]
}

proc eco_unlock {state} {
  set block [ord::get_db_block]
  lassign $state fixed locked
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  set moved {}
  dict for {name place} $fixed {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $place ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    error "eco places: [llength $moved] locked cells moved or went, such as [lindex $moved 0]"
  }
}

# Legalizes the given cells alone
proc eco_legalize {cells} {
  set state [eco_lock $cells]
  detailed_placement
  eco_unlock $state
  check_placement
}

# Violations in a router report
proc eco_violations {path} {
  set count 0
  if {[file exists $path]} {
    set channel [open $path]
    while {[gets $channel line] >= 0} {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $channel
  }
  return $count
}
