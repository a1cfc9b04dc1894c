# Clock, scan-enable and port trees, and scan chains

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# 0 for a buffer, 1 for an inverter, empty for any other cell
proc eco_repeater {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return 0
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return 1
  }
  return ""
}

# A net and the nets behind it through repeaters, with their inversions
proc eco_repeater_nets {net} {
  set found [list [list $net 0]]
  set queue $found
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current parity
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A"} {
        continue
      }
      set inst [$iterm getInst]
      set invert [eco_repeater $inst]
      if {$invert eq ""} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set next [list $output [expr {$parity ^ $invert}]]
      lappend found $next
      lappend queue $next
    }
  }
  return $found
}

# Clock pin of a register, not of a clock gate or macro
proc eco_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![$master isBlock] \
    && ![string match ICG* [$master getName]]}]
}

# Leaf nets of a clock tree, with the root's edge
proc eco_clock_leaves {net} {
  set leaves {}
  foreach item [eco_repeater_nets $net] {
    lassign $item current parity
    if {$parity} {
      continue
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [eco_register_clock $iterm]} {
        lappend leaves $current
        break
      }
    }
  }
  return $leaves
}

# Register clock pins of a tree, as timer pins
proc eco_register_pins {net} {
  set pins {}
  foreach leaf [eco_clock_leaves $net] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [eco_register_clock $iterm]} {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc eco_mean_arrival {pins} {
  return [expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / [llength $pins]}]
}

# Leaf nets of the scan_en tree
proc eco_scan_enable_leaves {block} {
  set leaves {}
  foreach item [eco_repeater_nets [[$block findBTerm scan_en] getNet]] {
    lassign $item current parity
    if {$parity} {
      continue
    }
    foreach iterm [$current getITerms] {
      if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves $current
        break
      }
    }
  }
  return $leaves
}

# Net whose driver is nearest a point
proc eco_nearest_net {nets point} {
  set best ""
  foreach net $nets {
    set driver [eco_driver $net]
    if {$driver eq ""} {
      continue
    }
    set distance [eco_distance [eco_centre [$driver getInst]] $point]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return [lindex $best 1]
}

# Clock port behind a clock net
proc eco_clock_root {net} {
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [eco_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[eco_repeater $inst] ne ""} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Next link of a chain: a scan input, or the scan-out buffer's input
proc eco_chain_next {net} {
  set sinks {}
  foreach item [eco_repeater_nets $net] {
    set current [lindex $item 0]
    foreach iterm [$current getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
    # Repair may end a chain on an inverter pair in place of the port's
    # buffer (scan_out[8] of release 2.0), so the last repeater's input is
    # the link either way
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        set driver [eco_driver $current]
        if {$driver eq "" || [eco_repeater [$driver getInst]] eq ""} {
          error "scan chain: [$bterm getName] has no repeater of its own"
        }
        lappend sinks [[$driver getInst] findITerm A]
      }
    }
  }
  return $sinks
}

# Chains by index: flops in shift order and the links into them, the last
# link being the scan-out buffer's input
proc eco_chains {block} {
  set chains [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set net [$bterm getNet]
    set flops {}
    set links {}
    while {1} {
      set sinks [eco_chain_next $net]
      if {[llength $sinks] != 1} {
        error "scan chain $index: [$net getName] reaches [llength $sinks] scan inputs after [llength $flops] flops"
      }
      set sink [lindex $sinks 0]
      lappend links $sink
      if {[[$sink getMTerm] getName] ne "SI"} {
        break
      }
      set flop [$sink getInst]
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL" || [llength $flops] > 100000} {
        error "scan chain $index: open after [$flop getName]"
      }
    }
    dict set chains $index [list $flops $links]
  }
  return $chains
}
