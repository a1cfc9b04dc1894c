# Insertion padding between a clock's root buffer and its first branch

set ::padding_master BUFx12f_ASAP7_75t_L
set ::padding_trims {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Mean late arrival at the registers of a clock, at SS
proc clock_mean_arrival {clock} {
  set arrivals [lmap pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] \
    {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The padding buffers of a clock in order, the root buffer first
proc clock_pad_chain {clock} {
  set block [ord::get_db_block]
  set loads [[[$block findBTerm $clock] getNet] getITerms]
  set root [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match BUF* [[$root getMaster] getName]]} {
    error "clock padding: $clock does not enter its tree through one root buffer"
  }
  set chain [list $root]
  while {1} {
    set next ""
    foreach iterm [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match clock_pad_buffer_${clock}_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $chain
    }
    lappend chain $next
  }
}

# One more buffer after the last one, taking over all of its loads
proc clock_pad_add {clock} {
  set block [ord::get_db_block]
  set chain [clock_pad_chain $clock]
  set end [lindex $chain end]
  set index [expr {[llength $chain] - 1}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::padding_master] \
    clock_pad_buffer_${clock}_$index]
  set output [odb::dbNet_create $block clock_pad_${clock}_$index]
  $output setSigType CLOCK
  set net [[$end findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[$end getLocation]
  $buffer setPlacementStatus PLACED
}
