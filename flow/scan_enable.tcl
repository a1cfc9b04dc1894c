# scan_en buffer tree, drawn from the places of the scan flops

# Sinks are split across the longer side of their box, in proportion to the
# buffers that each side gets, until a group fits one buffer; then the
# buffers are grouped the same way.
proc scan_enable_split {sinks groups} {
  if {$groups <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $sinks]
  set low_groups [expr {$groups / 2}]
  set cut [expr {round(double([llength $sorted]) * $low_groups / $groups)}]
  return [concat [scan_enable_split [lrange $sorted 0 [expr {$cut - 1}]] $low_groups] \
    [scan_enable_split [lrange $sorted $cut end] [expr {$groups - $low_groups}]]]
}

# Takes down a standing tree and builds it anew from the flops' current
# places. Called once the chains are stitched, and again after the last
# global placement, which moves the flops far from the groups drawn first.
proc scan_enable_tree {stage} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set fanout 24

  # Standing tree, freed of its dont_touch first
  foreach net [$block getNets] {
    if {[regexp {^scan_en_\d+_\d+$} [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match scan_en_buffer_* [$inst getName]]} {
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  foreach net [$block getNets] {
    if {[regexp {^scan_en_\d+_\d+$} [$net getName]]} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }
  }

  # Scan-enable pins of the scan flops
  set scan_net [[$block findBTerm scan_en] getNet]
  set sinks {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm SE]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    set box [$inst getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Leaves of BUFx4, trunk of BUFx8
  set master [$db findMaster BUFx4_ASAP7_75t_L]
  set level 0
  set widest 0.0
  while {[llength $sinks] > $fanout} {
    set next {}
    set index 0
    set groups [expr {([llength $sinks] + $fanout - 1) / $fanout}]
    foreach group [scan_enable_split $sinks $groups] {
      set buffer [odb::dbInst_create $block $master scan_en_buffer_${level}_$index]
      set net [odb::dbNet_create $block scan_en_${level}_$index]
      [$buffer findITerm Y] connect $net
      set xs [lmap sink $group {lindex $sink 1}]
      set ys [lmap sink $group {lindex $sink 2}]
      foreach sink $group {
        [lindex $sink 0] connect $net
      }
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $group]}]
      if {$level == 0} {
        set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        set widest [expr {max($widest, $span)}]
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    puts "$stage: scan_en level $level, [llength $next] buffers for [llength $sinks] sinks"
    set sinks $next
    set master [$db findMaster BUFx8_ASAP7_75t_L]
    incr level
  }
  foreach sink $sinks {
    [lindex $sink 0] connect $scan_net
  }
  puts [format "%s: scan_en tree of %d levels, %d old buffers removed, widest leaf group %.1f um (half perimeter)" \
    $stage $level $removed $widest]
}
