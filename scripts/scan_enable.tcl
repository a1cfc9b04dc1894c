# Scan-enable tree: group spans, slew and load, one mode at one corner

source [file join [file dirname [info script]] timing_session.tcl]

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets from the port through buffers to the scan flops
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "no scan_en port net in $::env(CHECK_DEF)"
}
set nets [list [$port getNet]]
set rows {}
set flops 0
set worst_slew {0 ""}
set worst_load {0 ""}
set widest {0 ""}
for {set index 0} {$index < [llength $nets]} {incr index} {
  set net [lindex $nets $index]
  set xs {}
  set ys {}
  set driver ""
  foreach bterm [$net getBTerms] {
    set driver [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver $name
      continue
    }
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > [lindex $worst_slew 0]} {
      set worst_slew [list $slew $name]
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    } elseif {[string match SDF* $master]} {
      incr flops
    } else {
      error "scan_en reaches $name ($master), which is neither a buffer nor a scan flop"
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$span > [lindex $widest 0]} {
    set widest [list $span [$net getName]]
  }
  set load [expr {1e15 * [[get_nets [string map {[ \\[ ] \\]} [$net getName]]] capacitance [sta::cmd_scene] max]}]
  if {$load > [lindex $worst_load 0]} {
    set worst_load [list $load $driver]
  }
  lappend rows [list [$net getName] $driver [llength $xs] $span $load]
}

set report [open $::env(CHECK_REPORT) w]
puts $report "net\tdriver\tloads\tspan_um\tload_ff"
foreach row [lsort -real -decreasing -index 3 $rows] {
  puts $report [format "%s\t%s\t%d\t%.1f\t%.2f" {*}$row]
}
close $report

# Verdict against the tightest slew limit that the libraries and the SDC set
set limit [sta::max_slew_check_limit]
puts [format "scan enable %s %s: %d nets, %d scan flops" $mode $corner [llength $rows] $flops]
puts [format "  widest net     %8.1f um  %s" {*}$widest]
puts [format "  worst slew     %8.1f ps  %s (limit %.1f ps)" {*}$worst_slew $limit]
puts [format "  largest load   %8.2f fF  driven by %s" [lindex $worst_load 0] [lindex $worst_load 1]]
if {$flops == 0} {
  puts "FAIL scan enable $mode $corner: no scan flop behind scan_en"
  exit 1
}
if {[lindex $worst_slew 0] > $limit} {
  puts [format "FAIL scan enable %s %s: slew %.1f ps over %.1f ps" $mode $corner [lindex $worst_slew 0] $limit]
  exit 1
}
puts [format "PASS scan enable %s %s: worst slew %.1f ps" $mode $corner [lindex $worst_slew 0]]
