# Both netlists linked against the cells and macros, with their instances
# counted against the final DEF

set_thread_count $::env(VIEWS_THREADS)
source [file dirname [info script]]/../flow/views/libraries.tcl

set channel [open $::env(VIEWS_DEF)]
set head [read $channel 1000000]
close $channel
if {![regexp {COMPONENTS (\d+) ;} $head -> components]} {
  error "no COMPONENTS line near the top of $::env(VIEWS_DEF)"
}

# The physical netlist holds every component; the timing netlist holds the
# same less taps, fill and decaps
set physical_only {TAPCELL_* FILLER* DECAP*}
foreach {label netlist} [list physical $::env(VIEWS_PHYSICAL) timing $::env(VIEWS_NETLIST)] {
  read_verilog $netlist
  link_design $::env(VIEWS_CELL)
  set instances [get_cells *]
  set filler 0
  foreach instance $instances {
    set master [get_property $instance ref_name]
    foreach pattern $physical_only {
      if {[string match $pattern $master]} {
        incr filler
        break
      }
    }
  }
  set count($label) [llength $instances]
  set fill($label) $filler
  puts "views netlist: $label [file tail $netlist], $count($label) instances, $filler taps, fill and decaps"
}

if {$count(physical) != $components} {
  error "the physical netlist has $count(physical) instances, the DEF $components"
}
if {$fill(timing) != 0 || $count(timing) != $count(physical) - $fill(physical)} {
  error "the timing netlist has $count(timing) instances with $fill(timing) physical-only ones"
}
puts "views netlist: both agree with the DEF's $components components"
