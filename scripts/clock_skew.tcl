# Insertion delay and skew per clock, and the spread of the port registers, at one corner

source [file join [file dirname [info script]] timing_session.tcl]

# The ports that carry a budget are caught as the SDC sets their delays
set ::budget_ports {}
foreach command {set_input_delay set_output_delay} {
  rename $command sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    foreach port [lindex $args end] {
      dict set ::budget_ports [get_full_name $port] COMMAND
    }
    sdc_COMMAND {*}$args
  }]
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# The spread is budgeted at 5% of the core period (46 ps at 926 ps) for the
# port registers of every clock, the slower AXI4-Lite clock included.
set shortest [tcl::mathfunc::min {*}[lmap clock [all_clocks] {sta::time_sta_ui [$clock period]}]]
set budget [expr {0.05 * $shortest}]

# Arrival of the active edge at each register, midway between early and late
set sinks {}
set macro_sinks {}
set latency {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set found {}
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || [string match {\[WARNING *} $line]} {
      continue
    }
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge early late]} {
      error "cannot read the arrival at $name: $line"
    }
    if {$early ne "---" && $late ne "---"} {
      set edge_time [sta::time_sta_ui [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]]
      lappend found $clock [expr {($early + $late) / 2.0 - $edge_time}]
    }
  }
  if {[llength $found] != 2} {
    error "$name has [expr {[llength $found] / 2}] clock arrivals, want one"
  }
  lassign $found clock time
  dict set latency $name $time
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    dict lappend macro_sinks $clock $name
  } else {
    dict lappend sinks $clock $name
  }
}

# Port registers, the first or last register on a path from or to a budgeted port
set at_ports {}
dict for {port direction} $::budget_ports {
  if {$direction eq "set_input_delay"} {
    set ends [get_fanout -from [get_ports $port] -endpoints_only -flat]
  } else {
    set ends [get_fanin -to [get_ports $port] -startpoints_only -flat]
  }
  foreach end $ends {
    if {[$end is_top_level_port]} {
      continue
    }
    if {[get_property $end is_register_clock]} {
      dict set at_ports [get_full_name $end] $port
    } else {
      foreach clock_pin [get_pins -quiet -of_objects [$end instance] -filter "is_register_clock == 1"] {
        dict set at_ports [get_full_name $clock_pin] $port
      }
    }
  }
}

set report [open $::env(CHECK_REPORT) w]
puts $report "pin\tclock\tlatency_ps\tport"
dict for {clock names} [dict merge $sinks $macro_sinks] {
  foreach name $names {
    set port [expr {[dict exists $at_ports $name] ? [dict get $at_ports $name] : ""}]
    puts $report [format "%s\t%s\t%.1f\t%s" $name $clock [dict get $latency $name] $port]
  }
}
close $report

# Per clock: insertion delay, skew, and the port registers around the mean
puts "clock skew $mode $corner: port register budget [format %.1f $budget] ps (5% of [format %.0f $shortest] ps)"
puts [format "  %-9s %9s %8s %8s %8s %8s %6s %8s  %s" clock registers min_ps mean_ps max_ps skew_ps ports spread_ps worst]
set failed {}
foreach clock [lsort [dict keys $sinks]] {
  set times [lmap name [dict get $sinks $clock] {dict get $latency $name}]
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set spread 0.0
  set worst ""
  set count 0
  foreach name [dict get $sinks $clock] {
    if {![dict exists $at_ports $name]} {
      continue
    }
    incr count
    set off [expr {abs([dict get $latency $name] - $mean)}]
    if {$worst eq "" || $off > $spread} {
      set spread $off
      set worst $name
    }
  }
  puts [format "  %-9s %9d %8.1f %8.1f %8.1f %8.1f %6d %8.1f  %s" $clock [llength $times] \
    $least $mean $most [expr {$most - $least}] $count $spread $worst]
  if {$spread > $budget} {
    puts "    $clock: port register [format %.1f $spread] ps from the mean, over [format %.1f $budget] ps"
    lappend failed $clock
  }
  if {[dict exists $macro_sinks $clock]} {
    set times [lmap name [dict get $macro_sinks $clock] {dict get $latency $name}]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    puts [format "  %-9s %9d %8.1f %8.1f %8.1f %8.1f  (macro clock pins)" "" [llength $times] \
      $least [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $most [expr {$most - $least}]]
  }
}
foreach clock [all_clocks] {
  if {![dict exists $sinks [get_name $clock]]} {
    puts "  [get_name $clock]: reaches no register"
    lappend failed [get_name $clock]
  }
}

# Worst slack of the paths between the two clocks, as a report
set names [lmap clock [all_clocks] {get_name $clock}]
if {"clk" in $names && "axil_clk" in $names} {
  foreach {from to} {clk axil_clk axil_clk clk} {
    foreach delay {max min} {
      foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count 1] {
        puts [format "  %s to %s, %s: slack %.1f ps at %s" $from $to [expr {$delay eq "max" ? "setup" : "hold"}] \
          [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
      }
    }
  }
}

if {[llength $failed]} {
  puts "FAIL clock skew $mode $corner: [join $failed {, }]"
  exit 1
}
puts "PASS clock skew $mode $corner"
