# Metal-only ECO: the edit list's cells onto spare cells, and incremental
# global routes

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source [file join [file dirname [info script]] trees.tcl]
source [file join [file dirname [info script]] places.tcl]
source [file join [file dirname [info script]] nets.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set ::block [ord::get_db_block]
set dbu [$::block getDbUnitsPerMicron]
set folder $::env(ECO_DIR)
set report [open $folder/1_edit.rpt w]
set ::touched [dict create]

# Edit records
set records {}
set channel [open $::env(ECO_EDITS_TSV)]
while {[gets $channel line] >= 0} {
  lappend records [split $line \t]
}
close $channel
if {[lindex $records 0] ne [list outline $::env(DESIGN_NICKNAME)] || [lindex $records 1] ne {mode metal}} {
  error "eco spares: the records are not a metal-only list for $::env(DESIGN_NICKNAME)"
}

# Spare table and free spares
eco_read_spares $::env(ECO_SPARES)
set free [eco_free_spares]
puts $report "spares: [dict size $::spares] in the table, [dict size $free] free"

global_route -start_incremental

# Old drivers taken off the nets that the patch drives anew
foreach record $records {
  lassign $record kind name pin
  if {$kind ne "disconnect"} {
    continue
  }
  set inst [eco_find Inst $name]
  if {$inst eq ""} {
    error "eco spares: no cell $name to disconnect"
  }
  set iterm [eco_pin $inst $pin]
  eco_touch [$iterm getNet]
  eco_free_net [$iterm getNet]
  $inst setDoNotTouch 0
  $iterm disconnect
  puts $report "disconnected $name/$pin"

  # A tie with its only pin open would leave the netlist, which counts as a
  # removed cell: its output goes onto a stub net with no load instead
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set stub [odb::dbNet_create $::block [eco_new_name "[$inst getName]_stub"]]
    $iterm connect $stub
    $inst setDoNotTouch 1
    puts $report "stub net [$stub getName] on $name/$pin"
  }
}

# New nets, and the patch's cells with their pins
foreach record $records {
  lassign $record kind name
  if {$kind ne "net"} {
    continue
  }
  if {[eco_find Net $name] ne ""} {
    error "eco spares: net $name already exists"
  }
  eco_touch [odb::dbNet_create $::block [eco_new_name $name]]
}
set patch [dict create]
set ::pins_of [dict create]
set clock_of [dict create]
foreach record $records {
  switch [lindex $record 0] {
    add {
      lassign $record kind name master
      dict set patch $name $master
    }
    pin {
      lassign $record kind name pin ref_kind target
      dict lappend ::pins_of $name [list $pin $ref_kind $target]
    }
    clock {
      lassign $record kind name pin source_kind source
      if {$source_kind ne "port"} {
        error "eco spares: $name/$pin is clocked from $source, and a spare flop keeps its own leaf"
      }
      dict set clock_of $name $source
    }
  }
}

# Start cells that the list rewires onto each net
set ::rewired_on [dict create]
foreach record $records {
  lassign $record kind name pin ref_kind target
  if {$kind eq "rewire" && $ref_kind eq "net"} {
    set inst [eco_find Inst $name]
    if {$inst ne ""} {
      dict lappend ::rewired_on $target [eco_centre $inst]
    }
  }
}

# Places of the cells that each patch cell connects to, through nets of the
# start layout with 24 pins or fewer, and of the start cells rewired onto
# its nets
proc eco_anchors {name placed} {
  set points {}
  foreach item [dict get $::pins_of $name] {
    lassign $item pin kind target
    if {$kind ni {net pin}} {
      continue
    }
    if {[dict exists $::rewired_on $target]} {
      lappend points {*}[dict get $::rewired_on $target]
    }
    set net [expr {$kind eq "net" ? [eco_find Net $target] : [eco_reference pin $target]}]
    if {$net ne "" && [llength [$net getITerms]] <= 24} {
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![dict exists $::spares [$cell getName]] || [dict exists $::taken [$cell getName]]} {
          lappend points [eco_centre $cell]
        }
      }
    }
    foreach other [dict keys $placed] {
      if {$other ne $name && [lsearch -exact -index 2 [dict get $::pins_of $other] $target] >= 0} {
        lappend points [dict get $placed $other]
      }
    }
  }
  return $points
}

# Each patch cell takes the nearest free spare of its master (and, for a
# flop, of its clock) to the middle of the cells it connects to. Cells with
# the most such cells go first, and the others follow from their places.
set ::taken [dict create]
set placed [dict create]
set spare_of [dict create]
set distances [dict create]
while {[dict size $spare_of] < [dict size $patch]} {
  set best ""
  dict for {name master} $patch {
    if {[dict exists $spare_of $name]} {
      continue
    }
    set points [eco_anchors $name $placed]
    if {$best eq "" || [llength $points] > [llength [lindex $best 1]]} {
      set best [list $name $points]
    }
  }
  lassign $best name points
  if {![llength $points]} {
    error "eco spares: $name connects to nothing that has a place"
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set master [dict get $patch $name]
  set clock [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : ""}]
  set nearest [eco_nearest_spare $free $master $centre $clock]
  if {$nearest eq ""} {
    error "eco spares: no free spare of $master [expr {$clock eq "" ? "" : "on $clock "}]for $name"
  }
  lassign $nearest distance spare
  set inst [lindex [dict get $free $spare] 3]
  if {$clock ne "" && [eco_clock_root [[$inst findITerm CLK] getNet]] ne $clock} {
    error "eco spares: $spare is listed on $clock, but its clock pin is not on that tree"
  }
  dict set spare_of $name $spare
  dict set ::taken $spare 1
  dict set placed $name [eco_centre [lindex [dict get $free $spare] 3]]
  dict unset free $spare
  dict set distances $name $distance
}

# The greedy pass leaves chains of patch cells strung across clusters, so
# swaps between spares of a kind follow, each kept if it shortens the patch's
# nets (half perimeter, with the start cells on them held in place)
set fixed_of [dict create]
set members [dict create]
dict for {name master} $patch {
  foreach item [dict get $::pins_of $name] {
    lassign $item pin kind target
    if {$kind ni {net pin}} {
      continue
    }
    if {![dict exists $members $target] || $name ni [dict get $members $target]} {
      dict lappend members $target $name
    }
    if {[dict exists $fixed_of $target]} {
      continue
    }
    set points {}
    if {[dict exists $::rewired_on $target]} {
      set points [dict get $::rewired_on $target]
    }
    set net [expr {$kind eq "net" ? [eco_find Net $target] : [eco_reference pin $target]}]
    if {$net ne "" && [llength [$net getITerms]] <= 24} {
      foreach iterm [$net getITerms] {
        if {![dict exists $::spares [[$iterm getInst] getName]]} {
          lappend points [eco_centre [$iterm getInst]]
        }
      }
    }
    dict set fixed_of $target $points
  }
}

proc eco_net_length {target fixed cells placed} {
  set xs {}
  set ys {}
  foreach point $fixed {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  foreach cell $cells {
    lappend xs [lindex [dict get $placed $cell] 0]
    lappend ys [lindex [dict get $placed $cell] 1]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc eco_cells_length {names placed fixed_of members} {
  set targets {}
  foreach name $names {
    foreach item [dict get $::pins_of $name] {
      lassign $item pin kind target
      if {[dict exists $members $target] && $target ni $targets} {
        lappend targets $target
      }
    }
  }
  set total 0
  foreach target $targets {
    incr total [eco_net_length $target [dict get $fixed_of $target] [dict get $members $target] $placed]
  }
  return $total
}

set holder [dict create]
dict for {name spare} $spare_of {
  dict set holder $spare $name
}
set before [eco_cells_length [dict keys $patch] $placed $fixed_of $members]
set swaps 0
for {set pass 0} {$pass < 8} {incr pass} {
  set improved 0
  foreach name [lsort [dict keys $spare_of]] {
    set spare [dict get $spare_of $name]
    lassign [dict get $::spares $spare] cluster master clock
    foreach other [dict keys $::spares] {
      lassign [dict get $::spares $other] other_cluster other_master other_clock inst
      if {$other eq $spare || [eco_kind $other_master] ne [eco_kind $master] || $other_clock ne $clock} {
        continue
      }
      set partner ""
      if {[dict exists $holder $other]} {
        set partner [dict get $holder $other]
      } elseif {![dict exists $free $other]} {
        continue
      }
      set moved [concat [list $name] [expr {$partner eq "" ? {} : [list $partner]}]]
      set old_length [eco_cells_length $moved $placed $fixed_of $members]
      set trial $placed
      dict set trial $name [eco_centre $inst]
      if {$partner ne ""} {
        dict set trial $partner [dict get $placed $name]
      }
      if {[eco_cells_length $moved $trial $fixed_of $members] < $old_length} {
        set placed $trial
        dict set spare_of $name $other
        dict unset holder $spare
        dict set holder $other $name
        if {$partner ne ""} {
          dict set spare_of $partner $spare
          dict set holder $spare $partner
        } else {
          dict set free $spare [dict get $::spares $spare]
          dict unset free $other
          dict unset ::taken $spare
          dict set ::taken $other 1
        }
        set spare $other
        incr swaps
        incr improved
      }
    }
  }
  if {!$improved} {
    break
  }
}
set after [eco_cells_length [dict keys $patch] $placed $fixed_of $members]
puts $report [format "placement of the patch: %d swaps, nets %.1f um before, %.1f um after" $swaps \
  [expr {double($before) / $dbu}] [expr {double($after) / $dbu}]]
dict for {name spare} $spare_of {
  set points [eco_anchors $name $placed]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  dict set distances $name [eco_distance [dict get $placed $name] $centre]
}

# A flop's patch output is the chain net that its spare already drives
set ::alias [dict create]
dict for {name spare} $spare_of {
  lassign [dict get $::spares $spare] cluster master clock inst
  if {$clock eq ""} {
    continue
  }
  foreach item [dict get $::pins_of $name] {
    lassign $item pin kind target
    set iterm [eco_pin $inst $pin]
    if {[$iterm isOutputSignal]} {
      if {$kind ne "net" || [$iterm getNet] eq "NULL"} {
        error "eco spares: flop $spare has no chain net on $pin for $target"
      }
      dict set ::alias $target [[$iterm getNet] getName]
    }
  }
}

proc eco_resolve {kind target spare} {
  if {$kind eq "tie"} {
    return [dict get $::low_of [lindex [dict get $::spares $spare] 0]]
  }
  if {$kind eq "net" && [dict exists $::alias $target]} {
    set target [dict get $::alias $target]
  }
  if {$kind ni {net pin}} {
    error "eco spares: reference $kind:$target in a metal-only list"
  }
  return [eco_reference $kind $target]
}

# Spare pins from the tie-low onto the patch's nets
puts $report "spares used (spare, cluster, master, patch cell, um from the middle of its cells)"
set used [open $folder/1_edit_spares.csv w]
puts $used "spare,cluster,master,patch_cell"
dict for {name spare} $spare_of {
  lassign [dict get $::spares $spare] cluster master clock inst
  $inst setDoNotTouch 0
  foreach item [dict get $::pins_of $name] {
    lassign $item pin kind target
    set net [eco_resolve $kind $target $spare]
    set iterm [eco_pin $inst $pin]
    if {[$iterm getNet] ne $net} {
      eco_free_net [$iterm getNet]
      eco_free_net $net
      eco_connect $iterm $net
    }
  }
  $inst setDoNotTouch 1
  puts $used [join [list $spare $cluster $master $name] ,]
  puts $report [format "  %-22s %-12s %-22s %s, %.1f um" $spare $cluster $master $name \
    [expr {double([dict get $distances $name]) / $dbu}]]
}
close $used

# Changed pins of start cells
foreach record $records {
  lassign $record kind name pin ref_kind target
  if {$kind ne "rewire"} {
    continue
  }
  set inst [eco_find Inst $name]
  if {$inst eq "" || [dict exists $::spares [$inst getName]]} {
    error "eco spares: no start cell $name to rewire"
  }
  set iterm [eco_pin $inst $pin]
  if {![$iterm isInputSignal]} {
    error "eco spares: $name/$pin is not an input"
  }
  set net [eco_resolve $ref_kind $target ""]
  eco_free_net [$iterm getNet]
  eco_free_net $net
  eco_connect $iterm $net
}

# Nets of flops' patch outputs stay empty once their pins are on the chain
# net; every used spare's input must have left the tie-low, unless the list
# keeps it there, and every touched net is driven once
set dropped 0
foreach name [dict keys $::touched] {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset ::touched $name
    incr dropped
    continue
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "eco spares: net $name is left with $drivers drivers"
  }
}
dict for {name spare} $spare_of {
  set inst [lindex [dict get $::spares $spare] 3]
  set listed [lmap item [dict get $::pins_of $name] {lindex $item 0}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "eco spares: $spare/$pin for $name is left open"
    }
    if {[$iterm isInputSignal] && $pin ni $listed && $pin ni {CLK SE SI}} {
      error "eco spares: $spare/$pin for $name has no net in the edit list"
    }
  }
}

# Wires out of the nets with other pins, then global routes
set destroyed 0
dict for {name pins} $::touched {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[eco_pins $net] eq $pins} {
    dict unset ::touched $name
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental

eco_hold_again

set by_master [dict create]
dict for {name spare} $spare_of {
  dict incr by_master [lindex [dict get $::spares $spare] 1]
}
puts $report "spares used [dict size $spare_of]: [join [lmap {master count} $by_master {list $count $master}] {, }]"
puts $report "nets touched [dict size $::touched], wires taken out $destroyed, empty nets dropped $dropped"
puts $report "no cell added, removed, moved or resized"

set channel [open $folder/1_edit_nets.txt w]
puts $channel [join [lsort [dict keys $::touched]] \n]
close $channel
set channel [open $folder/1_edit_cells.txt w]
puts $channel [join [lsort [dict values $spare_of]] \n]
close $channel

# Timing on the global routes
estimate_parasitics -global_routing
foreach {corner kind} {slow max fast min} {
  puts $report [format "global route: worst %s slack at %s %.1f ps" [expr {$kind eq "max" ? "setup" : "hold"}] $corner \
    [sta::worst_slack -$kind -corner $corner]]
}
close $report
report_worst_slack -max
report_worst_slack -min

write_db $folder/1_edit.odb
puts "eco spares: [dict size $spare_of] spares used, [dict size $::touched] nets touched"
