# Delay of the SDC's driving cell on the clock ports, from the mean register arrival at one corner

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

proc fail {reason} {
  puts "FAIL clock driver $::mode $::corner: $reason"
  exit 1
}

# Without a SPEF the session would estimate the wires and give figures that
# are not the layout's, so a missing file stops it here.
if {![info exists ::env(CHECK_SPEF)] || $::env(CHECK_SPEF) eq ""} {
  fail "no parasitics at $corner (CHECK_SPEF is empty)"
}
if {![file readable $::env(CHECK_SPEF)]} {
  fail "parasitics $::env(CHECK_SPEF) not found"
}
if {[catch {source [file join [file dirname [info script]] timing_session.tcl]} message]} {
  fail "the layout or its parasitics could not be read: $message"
}

# The driving cell of a clock source port is kept aside while the SDC is
# read, and set after the first measurement. OpenSTA cannot remove a driving
# cell, so the pass with ideal drivers has to come first.
set ::held_drivers {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set sources {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend sources [get_full_name $pin]
    }
  }
  set held {}
  set others {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] in $sources} {
      lappend held $port
    } else {
      lappend others $port
    }
  }
  if {[llength $others]} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $others
  }
  if {[llength $held]} {
    lappend ::held_drivers [lrange $args 0 end-1] $held
  }
}

set ::clock_tree_built 1
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  fail "$::env(CHECK_SDC) could not be read: $message"
}
set_propagated_clock [all_clocks]
if {![llength $::held_drivers]} {
  fail "$::env(CHECK_SDC) sets no driving cell on a clock port"
}

# A SPEF that lacks some nets is read with warnings only, so every driver on
# the clock network must be annotated.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set counted 0
set unannotated {}
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
    incr counted $count
  } elseif {[string trim $line] ne ""} {
    lappend unannotated [string trim $line]
  }
}
if {![string match "Found *" $text] || $counted != [llength $unannotated]} {
  fail "cannot read the parasitic annotation report"
}
set missing {}
foreach name $unannotated {
  set pin [sta::find_pin $name]
  if {$pin in {"" NULL}} {
    fail "cannot find the unannotated driver $name"
  }
  if {[sta::is_clock $pin]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "no parasitics for [llength $missing] drivers of the clock network in $::env(CHECK_SPEF), the first at [lindex $missing 0]"
}

# {clock {pin {mean late}}} of the edge-triggered registers, macros left out.
# The mean lies midway between early and late, as in the clock skew check.
proc register_arrivals {} {
  set found {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set name [get_full_name $pin]
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set arrivals {}
    foreach line [split $text \n] {
      if {[string trim $line] eq "" || [string match {\[WARNING *} $line]} {
        continue
      }
      if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge early late]} {
        fail "cannot read the arrival at $name: $line"
      }
      if {$early ne "---" && $late ne "---"} {
        set edge_time [sta::time_sta_ui [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]]
        lappend arrivals $clock [list [expr {($early + $late) / 2.0 - $edge_time}] [expr {$late - $edge_time}]]
      }
    }
    if {[llength $arrivals] != 2} {
      fail "$name has [expr {[llength $arrivals] / 2}] clock arrivals, want one"
    }
    lassign $arrivals clock times
    dict set found $clock $name $times
  }
  return $found
}

# Ideal drivers, then the SDC's
set ideal [register_arrivals]
foreach {options ports} $::held_drivers {
  sdc_set_driving_cell {*}$options $ports
}
set driven [register_arrivals]

# Per register
set report [open $::env(CHECK_REPORT) w]
puts $report "pin\tclock\tdriven_ps\tideal_ps\tdriven_late_ps\tideal_late_ps"
dict for {clock pins} $driven {
  dict for {name times} $pins {
    if {[dict exists $ideal $clock $name]} {
      lassign $times mean late
      lassign [dict get $ideal $clock $name] ideal_mean ideal_late
      puts $report [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $name $clock $mean $ideal_mean $late $ideal_late]
    }
  }
}
close $report

# Per clock: mean arrival of the registers with the driver and without it
set drivers [join [lmap {options ports} $::held_drivers {
  format "%s on %s" $options [join [lmap port $ports {get_full_name $port}] ", "]
}] "; "]
puts "clock driver $mode $corner: mean register arrival with the SDC's driver ($drivers) and with an ideal one"
puts "  midway: the arrival midway between early and late, as in the clock skew check"
puts "  late: the late arrival"
puts [format "  %-9s %9s %-7s %9s %9s %9s" clock registers arrival driven_ps ideal_ps driver_ps]
set failed {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  if {![dict exists $driven $clock] || ![dict exists $ideal $clock]} {
    puts "  $clock: reaches no register"
    lappend failed $clock
    continue
  }
  set count [dict size [dict get $driven $clock]]
  if {[dict size [dict get $ideal $clock]] != $count} {
    puts "  $clock: [dict size [dict get $ideal $clock]] registers with the ideal driver, $count with the SDC's"
    lappend failed $clock
    continue
  }
  foreach kind {midway late} index {0 1} {
    set with [expr {[tcl::mathop::+ {*}[lmap times [dict values [dict get $driven $clock]] {lindex $times $index}]] / $count}]
    set without [expr {[tcl::mathop::+ {*}[lmap times [dict values [dict get $ideal $clock]] {lindex $times $index}]] / $count}]
    puts [format "  %-9s %9d %-7s %9.1f %9.1f %9.1f" $clock $count $kind $with $without [expr {$with - $without}]]
  }
}

if {[llength $failed]} {
  fail [join $failed {, }]
}
puts "PASS clock driver $mode $corner"
