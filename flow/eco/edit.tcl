# Functional ECO: edits by query, legal places and incremental global routes

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source [file join [file dirname [info script]] trees.tcl]
source [file join [file dirname [info script]] places.tcl]
source [file join [file dirname [info script]] nets.tcl]
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set ::block [ord::get_db_block]
set db [ord::get_db]
set dbu [$::block getDbUnitsPerMicron]
set folder $::env(ECO_DIR)
set report [open $folder/1_edit.rpt w]
set ::touched [dict create]
set ::new_cells [dict create]

# Signal of an input port, behind the port's own buffer
proc eco_port_signal {name point} {
  set bterm [eco_find BTerm $name]
  if {$bterm eq "" || [$bterm getIoType] ne "INPUT"} {
    error "eco edit: no input port $name"
  }
  set port_net [$bterm getNet]
  set same {}
  foreach item [eco_repeater_nets $port_net] {
    lassign $item net parity
    if {$net ne $port_net && !$parity} {
      lappend same $net
    }
  }
  if {![llength $same]} {
    error "eco edit: port $name has no net of its own polarity behind its buffer"
  }
  return [eco_nearest_net $same $point]
}

# Chains before the edits
set chains [eco_chains $::block]
set lengths_before [dict create]
dict for {index chain} $chains {
  dict set lengths_before $index [llength [lindex $chain 0]]
}

# Edit records
set records {}
set channel [open $::env(ECO_EDITS_TSV)]
while {[gets $channel line] >= 0} {
  lappend records [split $line \t]
}
close $channel
if {[lindex $records 0] ne [list outline $::env(DESIGN_NICKNAME)]} {
  error "eco edit: the records are not for $::env(DESIGN_NICKNAME)"
}

global_route -start_incremental

# Removed cells, with their chains closed over them
set removed {}
set chain_less [dict create]
foreach record $records {
  lassign $record kind name
  if {$kind ne "remove"} {
    continue
  }
  set inst [eco_find Inst $name]
  if {$inst eq ""} {
    error "eco edit: no cell $name to remove"
  }
  dict for {index chain} $chains {
    lassign $chain flops links
    set position [lsearch -exact $flops $inst]
    if {$position < 0} {
      continue
    }
    eco_connect [lindex $links [expr {$position + 1}]] [[lindex $links $position] getNet]
    dict set chains $index [list [lreplace $flops $position $position] [lreplace $links $position $position]]
    dict incr chain_less $index
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      eco_touch [$iterm getNet]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
}

# New nets and cells
foreach record $records {
  lassign $record kind name
  if {$kind ne "net"} {
    continue
  }
  if {[eco_find Net $name] ne ""} {
    error "eco edit: net $name already exists"
  }
  eco_touch [odb::dbNet_create $::block [eco_new_name $name]]
}
foreach record $records {
  lassign $record kind name master_name
  if {$kind ne "add"} {
    continue
  }
  if {[eco_find Inst $name] ne ""} {
    error "eco edit: cell $name already exists"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco edit: no master $master_name for $name"
  }
  set inst [odb::dbInst_create $::block $master [eco_new_name $name]]
  dict set ::new_cells [$inst getName] $inst
}

# Pins on named nets first, since a pin reference may name a new cell's pin
set waiting {}
foreach pass {net pin} {
  foreach record $records {
    lassign $record kind name pin reference target
    if {$kind ni {pin rewire} || $reference ne $pass} {
      continue
    }
    set inst [eco_find Inst $name]
    if {$inst eq ""} {
      error "eco edit: no cell $name to rewire"
    }
    set iterm [eco_pin $inst $pin]
    if {$kind eq "rewire" && ![$iterm isInputSignal]} {
      error "eco edit: $name/$pin is not an input"
    }
    eco_connect $iterm [eco_reference $reference $target]
  }
}
foreach record $records {
  lassign $record kind name pin reference target
  if {$kind in {pin rewire} && $reference eq "port"} {
    lappend waiting [list [eco_find Inst $name] $pin $target]
  } elseif {$kind in {pin rewire} && $reference ni {net pin}} {
    error "eco edit: reference kind $reference"
  }
}

# First places at the centroid of the connected cells. Cells that reach only
# new cells take theirs over a few rounds; nets of over 24 pins are left out.
set ::places [dict create]
set anchors [dict create]
set neighbours [dict create]
set clock_pins {CLK SE SI}
dict for {name inst} $::new_cells {
  set points {}
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}
        || [[$iterm getMTerm] getName] in $clock_pins || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} {
        continue
      }
      if {[dict exists $::new_cells [$cell getName]]} {
        lappend others [$cell getName]
      } else {
        lappend points [eco_centre $cell]
      }
    }
  }
  dict set anchors $name $points
  dict set neighbours $name $others
}
for {set round 0} {$round < 20} {incr round} {
  set next [dict create]
  dict for {name points} $anchors {
    foreach other [dict get $neighbours $name] {
      if {[dict exists $::places $other]} {
        lappend points [dict get $::places $other]
      }
    }
    if {[llength $points]} {
      set xs [lmap point $points {lindex $point 0}]
      set ys [lmap point $points {lindex $point 1}]
      dict set next $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  set ::places $next
}
# Cells tied to placed ones only through wide nets (a select that drives
# every bit of a register) take the centre of all their pins' cells
for {set round 0} {$round < 8} {incr round} {
  set next [dict create]
  dict for {name inst} $::new_cells {
    if {[dict exists $::places $name]} {
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}
          || [[$iterm getMTerm] getName] in $clock_pins} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} {
          continue
        }
        if {[dict exists $::places [$cell getName]]} {
          lappend points [dict get $::places [$cell getName]]
        } elseif {![dict exists $::new_cells [$cell getName]]} {
          lappend points [eco_centre $cell]
        }
      }
    }
    if {[llength $points]} {
      set xs [lmap point $points {lindex $point 0}]
      set ys [lmap point $points {lindex $point 1}]
      dict set next $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  set ::places [dict merge $::places $next]
}
dict for {name inst} $::new_cells {
  if {![dict exists $::places $name]} {
    error "eco edit: $name connects to nothing that has a place"
  }
}

# Port signals, by the new places
foreach item $waiting {
  lassign $item inst pin name
  set point [expr {[dict exists $::places [$inst getName]] ? [dict get $::places [$inst getName]] : [eco_centre $inst]}]
  eco_connect [eco_pin $inst $pin] [eco_port_signal $name $point]
}

# Clocks from the nearest leaf of the named tree
puts $report "clock connections"
set leaves_of [dict create]
foreach record $records {
  lassign $record kind name pin source_kind source source_pin
  if {$kind ne "clock"} {
    continue
  }
  set inst [dict get $::new_cells [eco_new_name $name]]
  set point [dict get $::places [$inst getName]]
  if {$source_kind eq "port"} {
    set key port:$source
    if {![dict exists $leaves_of $key]} {
      set bterm [eco_find BTerm $source]
      if {$bterm eq ""} {
        error "eco edit: no clock port $source"
      }
      dict set leaves_of $key [eco_clock_leaves [$bterm getNet]]
    }
  } else {
    set gate [eco_find Inst $source]
    if {$gate eq ""} {
      error "eco edit: no clock source $source"
    }
    set net [[eco_pin $gate $source_pin] getNet]
    if {$net eq "NULL"} {
      error "eco edit: clock source $source/$source_pin is on no net"
    }
    set key pin:[$gate getName]/$source_pin
    if {![dict exists $leaves_of $key]} {
      set leaves [expr {[dict exists $::new_cells [$gate getName]] ? {} : [eco_clock_leaves $net]}]
      dict set leaves_of $key [expr {[llength $leaves] ? $leaves : [list $net]}]
    }
  }
  set leaf [eco_nearest_net [dict get $leaves_of $key] $point]
  if {$leaf eq ""} {
    error "eco edit: the tree of $source has no leaf with a driver"
  }
  eco_connect [eco_pin $inst $pin] $leaf
  puts $report [format "  %s/%s on %s (%d pins), %.1f um from its driver" [$inst getName] $pin [$leaf getName] \
    [llength [$leaf getITerms]] [expr {double([eco_distance [eco_centre [[eco_driver $leaf] getInst]] $point]) / $dbu}]]

  # A flop behind an existing clock gate goes beside its leaf buffer, since
  # the gate's tree has leaves near its own registers only: an active-bank
  # flop placed by its loads in the blob unit read 110 ps of clock slew
  if {$source_kind ne "port" && ![dict exists $::new_cells [$gate getName]]} {
    dict set ::places [$inst getName] [eco_centre [[eco_driver $leaf] getInst]]
  }
}

# Scan enable and chain links. Each new flop takes the link of its chain that
# adds the least wire, and the chain must be of its own clock.
puts $report "scan links"
set scan_leaves [eco_scan_enable_leaves $::block]
set chain_more [dict create]
set domains [dict create]
dict for {index chain} $chains {
  dict set domains $index [eco_clock_root [[[lindex $chain 0 0] findITerm CLK] getNet]]
}
foreach record $records {
  lassign $record kind name index
  if {$kind ne "scan"} {
    continue
  }
  set inst [dict get $::new_cells [eco_new_name $name]]
  if {![string match SDF* [[$inst getMaster] getName]]} {
    error "eco edit: $name ([[$inst getMaster] getName]) is no scan flop"
  }
  if {![dict exists $chains $index]} {
    error "eco edit: no chain $index for $name"
  }
  set point [dict get $::places [$inst getName]]
  set clock_net [[$inst findITerm CLK] getNet]
  set domain [expr {$clock_net eq "NULL" ? "" : [eco_clock_root $clock_net]}]
  if {$domain ne [dict get $domains $index]} {
    error "eco edit: $name is clocked by '$domain', chain $index by [dict get $domains $index]"
  }
  eco_connect [eco_pin $inst SE] [eco_nearest_net $scan_leaves $point]

  lassign [dict get $chains $index] flops links
  set best ""
  for {set position 0} {$position < [llength $links]} {incr position} {
    set sink [lindex $links $position]
    set from [eco_centre [[eco_driver [$sink getNet]] getInst]]
    set to [eco_centre [$sink getInst]]
    set cost [expr {[eco_distance $from $point] + [eco_distance $point $to] - [eco_distance $from $to]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $position]
    }
  }
  lassign $best cost position
  set sink [lindex $links $position]
  set output [[eco_pin $inst QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $::block [$inst getName]_qn]
    eco_connect [eco_pin $inst QN] $output
  }
  eco_connect [eco_pin $inst SI] [$sink getNet]
  eco_connect $sink $output
  dict set chains $index [list [linsert $flops $position $inst] [linsert $links $position [eco_pin $inst SI]]]
  dict incr chain_more $index
  puts $report [format "  %s in chain %d before %s, %.1f um more wire" [$inst getName] $index \
    [[$sink getInst] getName] [expr {double($cost) / $dbu}]]
}

# Repeaters left driving nothing, such as hold buffers of a removed link
set pruned {}
set again 1
while {$again} {
  set again 0
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [eco_driver $net]
    if {$driver eq "" || [eco_repeater [$driver getInst]] eq "" || [dict exists $::new_cells [[$driver getInst] getName]]} {
      continue
    }
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        eco_touch [$iterm getNet]
      }
    }
    lappend pruned [$inst getName]
    odb::dbInst_destroy $inst
    set again 1
  }
}

# Every new cell complete, every touched net driven once
dict for {name inst} $::new_cells {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "eco edit: input $name/[[$iterm getMTerm] getName] is left open"
    }
  }
}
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
    error "eco edit: net $name is left with $drivers drivers"
  }
}
# A clock buffer behind each new clock gate, as the tree gives every gate of
# the release: an ICGx1 alone drove its eight flops at 161 ps of slew at TT
set clock_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set count 0
foreach name [dict keys $::new_cells] {
  set inst [dict get $::new_cells $name]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend sinks $iterm
    }
  }
  incr count
  set buffer [odb::dbInst_create $::block $clock_buffer eco_clock_buffer_$count]
  set net [odb::dbNet_create $::block eco_clock_net_$count]
  $net setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $net
  dict set ::new_cells eco_clock_buffer_$count $buffer
  dict set ::places eco_clock_buffer_$count [dict get $::places $name]
}
global_connect

# Legal places in free fill
set cells [dict values $::new_cells]
set filler_removed [eco_place_in_fill $cells [lmap inst $cells {dict get $::places [$inst getName]}]]
eco_legalize $cells

# Clock gates. A new gate on the nearest leaf clocks its registers a whole
# gate delay after the rest of the domain, which costs hold on every path
# into them (about 90 ps at SS for an ICGx1 with eight flops, run 018). Each
# gate is moved to the tree net whose arrival brings its registers nearest
# the domain's mean, at a cost of 0.1 ps for each micron of wire to the net.
puts $report "clock gates"
estimate_parasitics -placement
dict for {name inst} $::new_cells {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set tree_net [[eco_find BTerm [eco_clock_root [$clock_pin getNet]]] getNet]
  set registers [eco_register_pins [[$inst findITerm GCLK] getNet]]
  if {![llength $registers]} {
    error "eco edit: clock gate $name clocks no register"
  }
  set mean [eco_mean_arrival [eco_register_pins $tree_net]]
  set behind [eco_mean_arrival $registers]
  set gate_pin [get_pins $name/CLK]
  set insertion [expr {$behind - [get_property $gate_pin arrival_max_rise]}]
  set point [eco_centre $inst]
  set root_buffer [eco_driver [lindex [eco_repeater_nets $tree_net] 1 0]]
  set best ""
  foreach item [eco_repeater_nets $tree_net] {
    lassign $item net parity
    set driver [eco_driver $net]
    if {$parity || $net eq $tree_net || $driver eq "" || $driver eq $root_buffer} {
      continue
    }
    set near [tcl::mathfunc::min {*}[lmap iterm [$net getITerms] {eco_distance [eco_centre [$iterm getInst]] $point}]]
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    set cost [expr {abs($arrival + $insertion - $mean) + 0.1 * $near / $dbu}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $arrival $near]
    }
  }
  lassign $best cost net arrival near
  eco_connect $clock_pin $net
  estimate_parasitics -placement
  set after [eco_mean_arrival $registers]
  puts $report [format "  clock gate %s on %s, %.1f um away: its %d registers at %.1f ps (%.1f on the nearest leaf), domain mean %.1f ps" \
    $name [$net getName] [expr {double($near) / $dbu}] [llength $registers] $after $behind $mean]
}

set farthest 0
dict for {name inst} $::new_cells {
  set distance [eco_distance [eco_centre $inst] [dict get $::places $name]]
  set farthest [expr {max($farthest, $distance)}]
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

# Chains after the edits
set lengths_after [dict create]
dict for {index chain} [eco_chains $::block] {
  lassign $chain flops links
  set expected [lmap inst [lindex [dict get $chains $index] 0] {$inst getName}]
  if {[lmap inst $flops {$inst getName}] ne $expected} {
    error "eco edit: chain $index does not shift through the flops that the edits gave it"
  }
  set want [dict get $lengths_before $index]
  if {[dict exists $chain_more $index]} {
    incr want [dict get $chain_more $index]
  }
  if {[dict exists $chain_less $index]} {
    incr want -[dict get $chain_less $index]
  }
  if {[llength $flops] != $want} {
    error "eco edit: chain $index has [llength $flops] flops, not $want"
  }
  dict set lengths_after $index [llength $flops]
}

puts $report "chains (flops before, after)"
foreach index [lsort -integer [dict keys $lengths_after]] {
  puts $report [format "  %2d  %4d  %4d" $index [dict get $lengths_before $index] [dict get $lengths_after $index]]
}
puts $report "cells added [dict size $::new_cells], removed [llength $removed]: [join $removed {, }]"
puts $report "repeaters removed with them [llength $pruned]: [join $pruned {, }]"
puts $report "nets touched [dict size $::touched], wires taken out $destroyed, empty nets dropped $dropped"
puts $report "fill cells taken out $filler_removed"
puts $report [format "new cells legalized up to %.1f um from their centroids, no start cell moved" \
  [expr {double($farthest) / $dbu}]]

set channel [open $folder/1_edit_nets.txt w]
puts $channel [join [lsort [dict keys $::touched]] \n]
close $channel
set channel [open $folder/1_edit_cells.txt w]
puts $channel [join [lsort [dict keys $::new_cells]] \n]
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
report_tns

write_db $folder/1_edit.odb
puts "eco edit: [dict size $::new_cells] cells added, [llength $removed] removed, [dict size $::touched] nets touched"
