# Setup and hold slack at every port, either of the block from its netlist
# and parasitics or of a top that holds the block's timing model

set_thread_count $::env(VIEWS_THREADS)

if {$::env(VIEWS_MODEL) ne ""} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  read_lef $::env(VIEWS_LEF)
  read_liberty $::env(VIEWS_MODEL)
  read_verilog $::env(VIEWS_NETLIST)
  link_design $::env(VIEWS_TOP)
} else {
  source [file dirname [info script]]/../flow/views/libraries.tcl
  read_verilog $::env(VIEWS_NETLIST)
  link_design $::env(VIEWS_TOP)
  read_spef $::env(VIEWS_SPEF)
}
read_sdc $::env(VIEWS_SDC)

report_worst_slack -max
report_worst_slack -min

# Whether a path of the port starts or ends at a macro, whose timing
# rests on a typical view
proc macro_path {port} {
  if {$::env(VIEWS_MODEL) ne ""} {
    return ""
  }
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    if {[get_property [$pin instance] ref_name] in $::macros} {
      return yes
    }
  }
  return no
}

# A port without a timed path reads INF
set report [open $::env(VIEWS_REPORT) w]
puts $report "port\tdirection\tsetup_ps\thold_ps\tmacro"
foreach port [concat [all_inputs] [all_outputs]] {
  set row [list [get_full_name $port] [get_property $port direction]]
  foreach side {slack_max slack_min} {
    set value [get_property $port $side]
    if {![string is double -strict $value] || abs($value) > 1e9} {
      lappend row none
    } else {
      lappend row [format %.2f $value]
    }
  }
  lappend row [macro_path $port]
  puts $report [join $row \t]
}
close $report

# Clock arrival at the block's registers, which the port budgets count from
if {$::env(VIEWS_MODEL) eq ""} {
  set report [open $::env(VIEWS_CLOCKS) w]
  puts $report "clock\tregisters\tmean_late_ps\tmean_early_ps\tearliest_ps\tlatest_ps"
  foreach clock [all_clocks] {
    set late {}
    set early {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      if {[get_property [$pin instance] ref_name] in $::macros} {
        continue
      }
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    if {![llength $late]} {
      error "no register is clocked by [get_name $clock]"
    }
    set count [llength $late]
    puts $report [format "%s\t%d\t%.2f\t%.2f\t%.2f\t%.2f" [get_name $clock] $count \
      [expr {[tcl::mathop::+ {*}$late] / $count}] [expr {[tcl::mathop::+ {*}$early] / $count}] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  }
  close $report
}
