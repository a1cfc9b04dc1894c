# Spare table, free spares and the nets they are freed from

# Spare cells by name: cluster, master, clock and instance, and each
# cluster's tie-low net
proc eco_read_spares {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {[lindex $lines 1] ne "name,cluster,master,clock,x,y,orient"} {
    error "eco spares: $path has no spare table header"
  }
  set block [ord::get_db_block]
  set ::spares [dict create]
  foreach line [lrange $lines 2 end] {
    lassign [split $line ,] name cluster master clock
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      error "eco spares: $name ($master) of the spare table is not in the layout"
    }
    dict set ::spares $name [list $cluster $master $clock $inst]
  }
  set ::low_of [dict create]
  dict for {name spare} $::spares {
    lassign $spare cluster master
    if {[string match TIELO* $master]} {
      set net [[[lindex $spare 3] findITerm L] getNet]
      if {$net eq "NULL"} {
        error "eco spares: tie cell $name drives no net"
      }
      dict set ::low_of $cluster $net
    }
  }
}

# A free spare has its inputs on the cluster's tie-low and its output open.
# A flop keeps its clock, scan enable and chain, and its D is on the tie-low.
proc eco_free {spare} {
  lassign $spare cluster master clock inst
  set low [dict get $::low_of $cluster]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ($clock ne "" && $pin in {CLK SE SI QN})} {
      continue
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc eco_free_spares {} {
  set free [dict create]
  dict for {name spare} $::spares {
    if {![string match TIELO* [lindex $spare 1]] && [eco_free $spare]} {
      dict set free $name $spare
    }
  }
  return $free
}

# A spare of another drive strength of the master stands in for it, such as
# INVx2 for INVx1
proc eco_kind {master} {
  return [regsub {x[0-9]+(p[0-9]+)?_} $master _]
}

# Nearest free spare of a kind to a point, or empty
proc eco_nearest_spare {free master point {clock ""}} {
  set nearest ""
  dict for {name spare} $free {
    lassign $spare cluster spare_master spare_clock inst
    if {[eco_kind $spare_master] ne [eco_kind $master] || $spare_clock ne $clock} {
      continue
    }
    set distance [eco_distance [eco_centre $inst] $point]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $name]
    }
  }
  return $nearest
}

# Held nets are freed for the change and held again by eco_hold_again
set ::held {}
proc eco_free_net {net} {
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::held [$net getName]
  }
}

proc eco_hold_again {} {
  foreach name [lsort -unique $::held] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
}
