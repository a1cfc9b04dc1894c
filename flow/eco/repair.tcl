# Timing repair of an ECO layout in one mode. Only new cells and those of
# ECO_RESIZE may change, and only touched or rerouted nets take buffers.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set folder $::env(ECO_DIR)
read_db $folder/$::env(ECO_REPAIR_FROM).odb
source [file join [file dirname [info script]] places.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set ::clock_tree_built 1
source $::env(ECO_REPAIR_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set mode $::env(ECO_REPAIR_MODE)
set stem $folder/$::env(ECO_REPAIR_TO)

proc read_names {path} {
  set names [dict create]
  set channel [open $path]
  foreach name [split [read $channel] \n] {
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $channel
  return $names
}

# Cells and nets that may change
set cells [read_names $::env(ECO_REPAIR_CELLS)]
set nets [dict create]
foreach path $::env(ECO_REPAIR_NETS) {
  set nets [dict merge $nets [read_names $path]]
}
foreach name $::env(ECO_RESIZE) {
  if {[$block findInst $name] eq "NULL"} {
    error "eco repair: no cell $name to resize"
  }
  dict set cells $name 1
}

# All else under dont_touch until the end
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $cells [$inst getName]] && ![$inst isDoNotTouch] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $nets [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

proc extract {stem} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stem.spef
  read_spef $stem.spef
}

proc slacks {} {
  return [list [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
}

# Pins of free nets, places and sizes of free cells
proc snapshot {block cells nets} {
  set pins [dict create]
  dict for {name value} $nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set pins $name [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
  }
  set places [dict create]
  dict for {name value} $cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      dict set places $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return [list $pins $places]
}

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
extract $stem
lassign [slacks] setup hold
puts [format "eco repair %s: before, setup %.1f ps at slow, hold %.1f ps at fast" $mode $setup $hold]

set report [open $stem.rpt w]
puts $report [format "%s before repair: setup %.1f ps at slow, hold %.1f ps at fast" $mode $setup $hold]
set added_cells {}
for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
  set setup_short [expr {$mode eq "func" && $setup < $setup_margin}]
  set first [expr {$mode eq "func" && $round == 1}]
  if {!$first && !$setup_short && $hold >= $hold_margin} {
    break
  }

  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  set net_names [dict create]
  foreach net [$block getNets] {
    dict set net_names [$net getName] 1
  }
  lassign [snapshot $block $cells $nets] pins_before places_before

  global_route -start_incremental
  set state [eco_lock [lmap name [dict keys $cells] {$block findInst $name}]]
  # Slew and load of the new nets first, with the release's margins, since
  # nothing repairs them after routing
  if {$first} {
    # Mission mode holds test_mode and scan_en constant, and repair leaves
    # constant nets as they are, so they switch for this repair only, as in
    # the release's repair after global routing: a new clock gate's test
    # enable read 0.359 ns of slew in sign-off's run of pqi_rev2
    unset_case_analysis [get_ports {test_mode scan_en}]
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    set_case_analysis 0 [get_ports {test_mode scan_en}]
  }
  if {$setup_short} {
    repair_timing -setup -setup_margin $setup_margin {*}$::env(ECO_REPAIR_ARGS)
  }
  repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_REPAIR_ARGS)

  # New and resized cells into fill, since a resized one may overlap
  set placed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $names $name]} {
      dict set cells $name 1
      lappend added_cells $name
      lappend placed $inst
    } elseif {[dict exists $places_before $name] && [lindex [dict get $places_before $name] 0] ne [[$inst getMaster] getName]} {
      lappend placed $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $net_names [$net getName]]} {
      dict set nets [$net getName] 1
    }
  }
  set filler_removed [eco_place_in_fill $placed [lmap inst $placed {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]]
  detailed_placement
  eco_unlock $state
  check_placement

  # Wires out of nets with other pins, moved or resized cells
  lassign [snapshot $block $cells $nets] pins_after places_after
  set changed [dict create]
  dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set changed $name 1
    }
  }
  dict for {name place} $places_after {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
      foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          dict set changed [[$iterm getNet] getName] 1
        }
      }
    }
  }
  dict for {name value} $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc ${stem}_drc.rpt -verbose 1

  extract $stem
  lassign [slacks] setup hold
  set line [format "%s round %d: %d cells added so far, %d nets with new pins or cells, %d fill cells out, %d violations; setup %.1f ps at slow, hold %.1f ps at fast" \
    $mode $round [llength $added_cells] [dict size $changed] $filler_removed [eco_violations ${stem}_drc.rpt] $setup $hold]
  puts $report $line
  puts "eco repair $line"
}
close $report

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Free cells and nets for the next step
set channel [open ${stem}_cells.txt w]
puts $channel [join [lsort [dict keys $cells]] \n]
close $channel
set channel [open ${stem}_nets.txt w]
puts $channel [join [lsort [dict keys $nets]] \n]
close $channel
set channel [open ${stem}_resize.txt w]
puts $channel [join $::env(ECO_RESIZE) \n]
close $channel
write_db $stem.odb
