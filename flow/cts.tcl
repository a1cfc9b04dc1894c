# Ahead of the clock tree: clock wire values and the macros' clock pins

# The register block's fence has done its work once the block is placed.
# Left in place, it would keep the tree's buffers out of the block, since
# they join no group: the root buffers of its gated trees then stood 20 to
# 70 um from their clock gates, with up to 97 ps of slew at SS against 60.
set fence [[ord::get_db_block] findRegion csr_fence]
if {$fence ne "NULL"} {
  odb::dbRegion_destroy $fence
  puts "cts: the register block's fence is lifted"
}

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
