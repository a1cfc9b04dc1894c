# What-if timing from a spare flop of each cluster straight to one macro pin,
# on wires estimated from the placement; nothing is written back

source [file join [file dirname [info script]] timing_session.tcl]

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set corner $::env(CHECK_CORNER)
set target $::env(ECO_SUPPLY_PIN)
set split [string last / $target]
set macro [$block findInst [string range $target 0 [expr {$split - 1}]]]
if {$macro eq "NULL"} {
  error "eco supply timing: no instance for $target"
}
set pin [$macro findITerm [string range $target [expr {$split + 1}] end]]
if {$pin eq "NULL"} {
  error "eco supply timing: no pin $target"
}
set old_net [$pin getNet]

set rows {}
foreach cluster $::env(ECO_SUPPLY_CLUSTERS) {
  set flop [$block findInst spare_${cluster}_0]
  if {$flop eq "NULL" || ![string match SDFH* [[$flop getMaster] getName]]} {
    error "eco supply timing: spare_${cluster}_0 is not a spare flop"
  }
  set output [[$flop findITerm QN] getNet]

  # Macro pin onto the flop's output net for this cluster only
  $pin disconnect
  $pin connect $output
  estimate_parasitics -placement
  set kind [expr {$corner eq "FF" ? "min" : "max"}]
  set path [lindex [find_timing_paths -through [get_pins [$flop getName]/QN] -to [get_pins $target] -path_delay $kind] 0]
  if {$path eq ""} {
    error "eco supply timing: no $kind path from [$flop getName] to $target"
  }
  set slack [get_property $path slack]
  set arrivals {}
  foreach point [list [$flop getName]/QN $target] {
    set rise [get_property [get_pins $point] arrival_${kind}_rise]
    set fall [get_property [get_pins $point] arrival_${kind}_fall]
    lappend arrivals [expr {$kind eq "max" ? max($rise, $fall) : min($rise, $fall)}]
  }
  set wire [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]
  lappend rows [list $cluster [$flop getName] $slack $wire]
  $pin disconnect
  $pin connect $old_net
}

set label [expr {$corner eq "FF" ? "hold" : "setup"}]
foreach row $rows {
  lassign $row cluster flop slack wire
  puts [format "eco supply timing %s %s: %-10s %s/QN to %s, wire and pin %.1f ps, %s slack %.1f ps" \
    $::env(CHECK_MODE) $corner $cluster $flop $target $wire $label $slack]
}
puts "REPORT eco supply timing"
