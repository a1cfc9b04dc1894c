# Worst paths through the logic that an ECO added, for its run record: setup
# at a slow corner or hold at a fast one, on the whole run's parasitics. A
# report, not a check: it fails only when no path runs through the new cells.

source [file join [file dirname [info script]] timing_session.tcl]

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set added [get_cells $::env(ECO_CELLS)]
if {[llength $added] == 0} {
  error "no cell matches $::env(ECO_CELLS)"
}
set delay [expr {$corner eq "FF" ? "min" : "max"}]
set paths [find_timing_paths -through $added -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  error "no $delay path runs through the [llength $added] added cells"
}

puts [format "eco paths %s %s: %d added cells, the worst %s paths through them" $mode $corner [llength $added] $delay]
puts [format "  %9s  %-60s  %s" slack_ps "start point" "end point"]
foreach path $paths {
  puts [format "  %9.1f  %-60s  %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
report_checks -through $added -path_delay $delay -format full_clock_expanded -fields {fanout cap slew} -digits 1
puts "REPORT eco paths $mode $corner"
