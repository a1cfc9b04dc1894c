# Clock-tree slew against the SDC's clock-path limit, one mode at one corner

source [file join [file dirname [info script]] timing_session.tcl]

# The SDC is read as sign-off reads it, after the tree. Its clock-path
# transition limits are caught on the way in, since OpenSTA offers no query
# for them.
set ::clock_tree_built 1
set ::clock_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set words [lsearch -all -inline -not -glob $args -*]
  if {"-clock_path" in $args && [llength $words] == 2} {
    foreach clock [get_clocks [lindex $words 1]] {
      dict set ::clock_limits [get_name $clock] [lindex $words 0]
    }
  }
  sdc_set_max_transition {*}$args
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {![dict size $::clock_limits]} {
  error "$::env(CHECK_SDC) sets no clock-path transition limit"
}

# Every pin of the clock network, the clock ports included
set pins {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend pins $source port
  }
}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set instance [$pin instance]
  set cell [get_property $instance liberty_cell]
  if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
    set kind macro
  } elseif {[get_property $pin is_register_clock]} {
    set kind register
  } elseif {[$cell is_buffer]} {
    set kind buffer
  } elseif {[$cell is_inverter]} {
    set kind inverter
  } elseif {[string match ICG* [get_name $cell]]} {
    set kind gate
  } else {
    set kind other
  }
  lappend pins $pin $kind
}

# Slew at each pin against the tightest limit of the clocks through it
set rows {}
set counts {}
foreach {pin kind} $pins {
  set limit ""
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {![dict exists $::clock_limits $name]} {
      error "clock $name reaches [get_full_name $pin] without a clock-path limit"
    }
    set value [dict get $::clock_limits $name]
    if {$limit eq "" || $value < $limit} {
      set limit $value
    }
  }
  if {$limit eq ""} {
    error "no clock reaches [get_full_name $pin]"
  }
  set slew [get_property $pin slew_max]
  lappend rows [list [expr {$slew - $limit}] $slew $limit $kind [get_full_name $pin]]
  dict incr counts $kind
}
set rows [lsort -real -decreasing -index 0 $rows]

set report [open $::env(CHECK_REPORT) w]
puts $report "pin\tkind\tslew_ps\tlimit_ps"
foreach row $rows {
  lassign $row margin slew limit kind name
  puts $report [format "%s\t%s\t%.1f\t%.1f" $name $kind $slew $limit]
}
close $report

# Verdict
set over 0
foreach row $rows {
  if {[lindex $row 0] > 0} {
    incr over
  }
}
set kinds [join [lmap {kind count} $counts {list $count $kind}] ", "]
puts "clock slew $mode $corner: [llength $rows] pins ($kinds)"
puts [format "  %-9s %9s %9s  %s" kind slew_ps limit_ps pin]
foreach row [lrange $rows 0 9] {
  lassign $row margin slew limit kind name
  puts [format "  %-9s %9.1f %9.1f  %s" $kind $slew $limit $name]
}
if {$over} {
  puts "FAIL clock slew $mode $corner: $over of [llength $rows] pins over the limit"
  exit 1
}
puts "PASS clock slew $mode $corner: worst [format %.1f [lindex $rows 0 1]] ps"
