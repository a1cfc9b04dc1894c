# After the tree: macros on the register tree, port budgets from the tree, repair

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A tree net reaches its clock port through buffers alone, so no clock
# gate or inverter lies on the way
proc tree_root {net} {
  for {set step 0} {$step < 32} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Port budgets count from the mean arrival at the registers, which the
# constraints find only once the tree stands
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Insertion padding. Both clocks of both outlines must reach their registers
# at one mean insertion delay, to which the chip's tree is built. Each tree
# gets buffers after its root buffer up to a stage short of the target,
# since the placement estimate reads up to 6 ps off the global routes; the
# global-route step adds the rest (flow/global_route.tcl).
source [file join [file dirname [info script]] clock_padding.tcl]
set padding_target [expr {$::env(CLOCK_INSERTION_PS) - 20.0}]
foreach clock {clk axil_clk} {
  set before [clock_mean_arrival $clock]
  set arrival $before
  while {$padding_target - $arrival > 10.0} {
    if {[llength [clock_pad_chain $clock]] > 32} {
      error "post cts: $clock needs more than 32 padding buffers"
    }
    clock_pad_add $clock
    estimate_parasitics -placement
    set arrival [clock_mean_arrival $clock]
  }
  if {$arrival > $::env(CLOCK_INSERTION_PS)} {
    error [format "post cts: %s arrives at %.1f ps unpadded, over the target of %s ps" \
      $clock $arrival $::env(CLOCK_INSERTION_PS)]
  }
  puts [format "post cts: %s padded by %d buffers from %.1f to %.1f ps" \
    $clock [expr {[llength [clock_pad_chain $clock]] - 1}] $before $arrival]
}

# Tree nets of the macros' clocks, with the driver's arrival and the place
# of every load
set roots [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 1}]]
set tree [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set root [tree_root $net]
  if {$root ni $roots} {
    continue
  }
  set places {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend places [centre_of [$iterm getBBox]]
    }
  }
  set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
  dict lappend tree $root [list $net $arrival $places]
}

# Mean late arrival at the registers of each clock, at SS
set targets [dict create]
foreach root $roots {
  dict set targets $root [clock_mean_arrival $root]
}

# Each macro gets buffers of its own, fed from a tree net whose arrival
# brings the macro near the registers' mean. The first buffer sits at that
# net's load nearest the macro, so the tree net carries no long branch, and
# one more is added for every 50 um of the way to the pin, the longest wire
# that the tree builder leaves between two of its cells. The leaves near
# a line-buffer macro are mostly behind read gates, and the nearest free
# leaf can lie 150 um away.
# A chain is guessed to take 15 ps and 33 ps a buffer. Chains with a buffer
# every 40 um took 15 ps and 31 ps a buffer at the tree step of pqi in a
# build of commit 064d3b3, where a guess of 50 ps a buffer and no fixed
# part ranked late nets first, and the north-east line-buffer macro found
# no chain among 31 that brought it within 10 ps (550.6 ps for 504.2 ps).
# Since the trim below can only delay a macro, a guessed lateness costs
# three times a guessed earliness.
set dbu [$block getDbUnitsPerMicron]
set ::buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set chain_delay 15.0
set stage_delay 33.0
set stage_length 50.0
set cost_per_um 0.1
set late_weight 3.0

proc macro_chain {pin net place stages index x y} {
  set block [ord::get_db_block]
  lassign $place start_x start_y
  set cells {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $::buffer_master macro_clock_buffer_${index}_$stage]
    set output [odb::dbNet_create $block macro_clock_${index}_$stage]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($start_x + ($x - $start_x) * $stage / double($stages))}] \
      [expr {round($start_y + ($y - $start_y) * $stage / double($stages))}]
    $buffer setPlacementStatus PLACED
    lappend cells $buffer
    set net $output
  }
  $pin connect $net
  return $cells
}

proc macro_chain_remove {pin cells} {
  $pin disconnect
  foreach buffer $cells {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# The trim below can only delay a macro, so a chain that brings its macro
# more than 10 ps late is taken off again and the next candidate tree net
# is tried. In pqi_rev2 the north-east macro came 87 ps late from the best
# guess (a leaf at 484 ps, two stages), since no early net reached that
# corner within the guessed cost.
set late_limit 10.0
set macro_choices [dict create]
set macro_chains [dict create]
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry pin root
  lassign [centre_of [$pin getBBox]] x y
  set target [dict get $targets $root]
  set name "[[$pin getInst] getName]/clk"
  set best_of_net [dict create]
  foreach candidate [dict get $tree $root] {
    lassign $candidate net arrival places
    foreach place $places {
      set distance [expr {double(abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)) / $dbu}]
      set stages [expr {max(1, int(ceil($distance / $stage_length)))}]
      set error [expr {$arrival + $chain_delay + $stages * $stage_delay - $target}]
      set cost [expr {($error > 0 ? $late_weight * $error : -$error) + $cost_per_um * $distance}]
      set key [$net getName]
      if {![dict exists $best_of_net $key] || $cost < [lindex [dict get $best_of_net $key] 0]} {
        dict set best_of_net $key [list $cost $net $place $distance $arrival $stages]
      }
    }
  }
  set choices [lrange [lsort -real -index 0 [dict values $best_of_net]] 0 15]
  dict set macro_choices $index $choices

  set tried {}
  set kept ""
  foreach choice $choices {
    lassign $choice cost net place distance arrival stages
    set cells [macro_chain $pin $net $place $stages $index $x $y]
    estimate_parasitics -placement
    set reached [get_property [get_pins $name] arrival_max_rise]
    if {$reached <= $target + $late_limit} {
      set kept [list $choice $reached]
      break
    }
    lappend tried [list $choice $reached]
    macro_chain_remove $pin $cells
  }
  if {$kept eq ""} {
    set kept [lindex [lsort -real -index 1 $tried] 0]
    lassign [lindex $kept 0] cost net place distance arrival stages
    set cells [macro_chain $pin $net $place $stages $index $x $y]
  }
  dict set macro_chains $index [list [lindex $kept 0] $cells]
  lassign $kept choice reached
  lassign $choice cost net place distance arrival stages
  puts [format "post cts: %s from %s over %d buffers and %.1f um, driver at %.1f ps, %.1f ps for %.1f ps%s" \
    [[$pin getInst] getName] [$net getName] $stages $distance $arrival $reached $target \
    [expr {[llength $tried] ? " after [llength $tried] later tries" : ""}]]
  incr index
}
detailed_placement
estimate_parasitics -placement

# The chains are judged above before they are legalized: their buffers lie
# on the line from the tree net's load to the macro, and the detailed placer
# moves any that land on another macro or a taken site. In a build of
# commit 1eb5d39 from a clean checkout, one line-buffer macro of pqi
# reached this point 62 ps late (566.3 ps for 504.2 ps), which the trim
# below cannot mend, and its timing model's clock insertion at FF came
# 16 ps over pqi_rev2's. So each
# chain is judged again once placed, and a macro more than 10 ps late gets
# the next candidates in turn, each legalized before it is judged, until one
# serves. If none does, the least late one stays.
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry pin root
  lassign [centre_of [$pin getBBox]] x y
  set target [dict get $targets $root]
  set name "[[$pin getInst] getName]/clk"
  set placed [get_property [get_pins $name] arrival_max_rise]
  if {$placed > $target + $late_limit} {
    lassign [dict get $macro_chains $index] current cells
    set results [list [list $current $placed]]
    set kept ""
    foreach choice [dict get $macro_choices $index] {
      if {$choice eq $current} {
        continue
      }
      macro_chain_remove $pin $cells
      lassign $choice cost net place distance arrival stages
      set cells [macro_chain $pin $net $place $stages $index $x $y]
      detailed_placement
      estimate_parasitics -placement
      set reached [get_property [get_pins $name] arrival_max_rise]
      lappend results [list $choice $reached]
      if {$reached <= $target + $late_limit} {
        set kept [list $choice $reached]
        break
      }
    }
    if {$kept eq ""} {
      set kept [lindex [lsort -real -index 1 $results] 0]
      macro_chain_remove $pin $cells
      lassign [lindex $kept 0] cost net place distance arrival stages
      set cells [macro_chain $pin $net $place $stages $index $x $y]
      detailed_placement
      estimate_parasitics -placement
    }
    lassign $kept choice reached
    lassign $choice cost net place distance arrival stages
    puts [format "post cts: %s placed %.1f ps for %.1f ps, chain from %s over %d buffers now %.1f ps after %d tries" \
      [[$pin getInst] getName] $placed $target [$net getName] $stages \
      [get_property [get_pins $name] arrival_max_rise] [expr {[llength $results] - 1}]]
  }
  incr index
}

# The stage delay above is a guess, and a long chain from an early tree net
# came out 115 ps ahead of the registers (one line-buffer macro of
# pqi_rev2). A macro more than 5 ps early on the estimate gets buffers in
# front of its pin until it is not. The margin is small because sign-off
# found one chain 24 ps early where the estimate had 7 ps.
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry pin root
  set name "[[$pin getInst] getName]/clk"
  set target [dict get $targets $root]
  set before [get_property [get_pins $name] arrival_max_rise]
  set arrival $before
  set added 0
  while {$target - $arrival > 5.0 && $added < 12} {
    set net [$pin getNet]
    set buffer [odb::dbInst_create $block $::buffer_master macro_clock_trim_buffer_${index}_$added]
    set output [odb::dbNet_create $block macro_clock_trim_${index}_$added]
    $output setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $pin connect $output
    $buffer setLocation {*}[centre_of [$pin getBBox]]
    $buffer setPlacementStatus PLACED
    incr added
    estimate_parasitics -placement
    set arrival [get_property [get_pins $name] arrival_max_rise]
  }
  puts [format "post cts: %s arrives at %.1f ps for %.1f ps%s" $name $arrival $target \
    [expr {$added ? [format " (%d buffers added from %.1f ps)" $added $before] : ""}]]
  incr index
}
detailed_placement
estimate_parasitics -placement

puts "post cts: before repair"
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement

puts "post cts: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
