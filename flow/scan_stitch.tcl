# Scan chains stitched by location, and a buffer tree for scan_en

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set port_buffer BUFx2_ASAP7_75t_L

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The clock port behind a clock pin, through buffers, inverters and gates
set ::clock_roots [dict create]
proc clock_root {net} {
  set start [$net getName]
  if {[dict exists $::clock_roots $start]} {
    return [dict get $::clock_roots $start]
  }
  set root ""
  for {set step 0} {$step < 64 && $root eq ""} {incr step} {
    foreach bterm [$net getBTerms] {
      set root [$bterm getName]
    }
    if {$root ne ""} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  dict set ::clock_roots $start $root
  return $root
}

# Removes a cell whose outputs load nothing, and then the ties or buffers
# that fed only it
proc prune {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [driver_of $net]
    if {$driver ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      prune [$driver getInst]
    }
  }
}

# Scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "scan stitch: [$inst getName] has no clock port behind it"
  }
  dict lappend domains $root $inst
}

# Chain indexes and lengths of each domain from the pin table. Test access
# and the patterns address chains by index, so both outlines keep the map
# of the base placement, even where their slices fall in another x order.
source [file join [file dirname [info script]] pin_table.tcl]
set table [pin_table_chains "scan stitch"]
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend ports $index
  }
}
set indexes [lsort -integer [dict keys $table]]
if {$indexes ne [lsort -integer $ports]} {
  error "scan stitch: the pin table has chains $indexes for scan_in pins [lsort -integer $ports]"
}
set domain_indexes [dict create]
set domain_lengths [dict create]
foreach index $indexes {
  lassign [dict get $table $index] domain length
  dict lappend domain_indexes $domain $index
  dict lappend domain_lengths $domain $length
}
if {[lsort [dict keys $domain_indexes]] ne [lsort [dict keys $domains]]} {
  error "scan stitch: clock domains [lsort [dict keys $domains]] do not fit the pin table's [lsort [dict keys $domain_indexes]]"
}
dict for {domain flops} $domains {
  set want [tcl::mathop::+ {*}[dict get $domain_lengths $domain]]
  if {[llength $flops] != $want} {
    error "scan stitch: $domain has [llength $flops] scan flops, the pin table's chains hold $want"
  }
}

# Each domain is cut by x into slices of equal count (within one flop), and
# the slices take the domain's indexes west to east. A slice runs down its
# west half and back up its east half, so that both ends of the chain lie
# near the north edge, where the scan pins are.
set chains {}
dict for {domain flops} $domains {
  set placed [lmap inst $flops {list $inst {*}[centre $inst]}]
  set placed [lsort -integer -index 1 $placed]
  set count [llength [dict get $domain_indexes $domain]]
  set size [expr {[llength $placed] / $count}]
  set extra [expr {[llength $placed] % $count}]
  set cut {}
  for {set slice 0} {$slice < $count} {incr slice} {
    lappend cut [expr {$size + ($slice < $extra ? 1 : 0)}]
  }
  if {$cut ne [dict get $domain_lengths $domain]} {
    error "scan stitch: $domain cuts into chains of $cut flops, the pin table has [dict get $domain_lengths $domain]"
  }
  set first 0
  foreach index [dict get $domain_indexes $domain] length $cut {
    set slice [lrange $placed $first [expr {$first + $length - 1}]]
    incr first $length
    set half [expr {($length + 1) / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $slice 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $slice $half end]]
    lappend chains [list $index $domain [lmap item [concat $down $up] {lindex $item 0}]]
  }
}
set chains [lsort -integer -index 0 $chains]

# Stitch
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-10s %6s  %s" chain domain flops "first / last"]
foreach chain $chains {
  lassign $chain index domain order

  set scan_in [$block findBTerm scan_in\[$index\]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$index\]]
    $scan_in connect $net
  }
  set previous ""
  foreach inst $order {
    if {$previous ne ""} {
      set net [net_of [$previous findITerm QN] [$previous getName]_qn]
    }
    [$inst findITerm SI] connect $net
    set previous $inst
  }

  # The port takes a buffer from the last flop in place of its tie
  set scan_out [$block findBTerm scan_out\[$index\]]
  set port_net [$scan_out getNet]
  set driver [driver_of $port_net]
  if {$driver ne ""} {
    set old [$driver getInst]
    $driver disconnect
    prune $old
  }
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] scan_out_buffer_$index]
  [$buffer findITerm A] connect [net_of [$previous findITerm QN] [$previous getName]_qn]
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[centre $previous]
  $buffer setPlacementStatus PLACED

  puts $report [format "%-6d %-10s %6d  %s / %s" $index $domain [llength $order] \
    [[lindex $order 0] getName] [$previous getName]]
}
close $report

# Scan pins from the pin table. With them every pin is placed, and the pin
# placer after this step must find none left to move.
place_table_pins "scan stitch" 1
if {![all_pins_placed]} {
  error "scan stitch: pins left for the pin placer"
}

# The scan_en tree is kept whole through the second global placement, and
# drawn again from the final places ahead of repair (flow/scan_enable.tcl)
source [file join [file dirname [info script]] scan_enable.tcl]
scan_enable_tree "scan stitch"
set_dont_touch [get_cells scan_en_buffer_*]
set_dont_touch [get_nets scan_en_*_*]

dict for {domain indexes} $domain_indexes {
  puts "scan stitch: $domain has [llength [dict get $domains $domain]] flops in chains [join $indexes {, }]"
}
puts "scan stitch: [llength $chains] chains, see scan_chains.rpt"
