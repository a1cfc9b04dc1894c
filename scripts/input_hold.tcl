# Input hold at the pins with ideal drivers: the port constraints are read
# with ::ideal_port_drivers set, so no BUFx2 stands in front of the inputs.
# Every timed input must meet hold at its first register, since the chip
# may drive a pin straight from its own register.

source [file join [file dirname [info script]] timing_session.tcl]

set ::clock_tree_built 1
set ::ideal_port_drivers 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set rows {}
set untimed 0
foreach port [lsort -dictionary [lmap p [all_inputs] {get_full_name $p}]] {
  set path [find_timing_paths -from [get_ports $port] -path_delay min]
  if {[llength $path] == 0} {
    incr untimed
    continue
  }
  # in the SDC's unit, ps
  set slack [get_property [lindex $path 0] slack]
  lappend rows [list $port $slack [get_full_name [get_property [lindex $path 0] endpoint]]]
}
if {[llength $rows] == 0} {
  error "no input has a hold path"
}

set out [open $::env(CHECK_REPORT) w]
puts $out "port\thold_slack_ps\tendpoint"
foreach row $rows {
  puts $out [join $row "\t"]
}
close $out

set rows [lsort -real -index 1 $rows]
set below [llength [lsearch -all -inline -index 1 -regexp $rows {^-}]]
puts "input hold with ideal drivers, $::env(CHECK_MODE) $::env(CHECK_CORNER): [llength $rows] inputs timed, $untimed without a hold path"
foreach row [lrange $rows 0 [expr {max(4, $below - 1)}]] {
  puts [format "  %-20s %8.1f ps  %s" {*}$row]
}
set worst [lindex $rows 0]
set verdict [expr {$below == 0 ? "PASS" : "FAIL"}]
puts [format "%s input hold %s %s: worst %.1f ps at %s, %d inputs below 0" \
  $verdict $::env(CHECK_MODE) $::env(CHECK_CORNER) [lindex $worst 1] [lindex $worst 0] $below]
if {$below} {
  exit 1
}
