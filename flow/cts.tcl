# Ahead of the clock tree: clock wire values and the macros' clock pins

# The tree runs on M4 and above, so its wires are estimated as M5 rather
# than with the platform's clock value, which is about three times as
# resistive.
set_wire_rc -clock -layer M5

# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off the clock here and
# hung on the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::macro_clock_pins [list $pin [$net getName]]
  $pin disconnect
}
puts "cts: [llength $::macro_clock_pins] macro clock pins taken off the clock"
