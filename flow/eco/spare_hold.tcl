# Hold repair of a metal-only ECO in one mode: a free spare buffer goes in
# front of each endpoint that misses the margin, and only the nets that
# change are routed again

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set folder $::env(ECO_DIR)
read_db $folder/$::env(ECO_HOLD_FROM).odb
source [file join [file dirname [info script]] trees.tcl]
source [file join [file dirname [info script]] places.tcl]
source [file join [file dirname [info script]] nets.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set ::clock_tree_built 1
source $::env(ECO_HOLD_SDC)
set_propagated_clock [all_clocks]

set ::block [ord::get_db_block]
set dbu [$::block getDbUnitsPerMicron]
set mode $::env(ECO_HOLD_MODE)
set stem $folder/$::env(ECO_HOLD_TO)
set margin $::env(ECO_HOLD_MARGIN)
eco_read_spares $::env(ECO_SPARES)

proc extract {stem} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stem.spef
  read_spef $stem.spef
}

extract $stem
set hold [sta::worst_slack -min -corner fast]
set report [open $stem.rpt w]
puts $report [format "%s before repair: hold %.1f ps at fast, setup %.1f ps at slow" $mode $hold \
  [sta::worst_slack -max -corner slow]]
puts "eco hold $mode: before, hold [format %.1f $hold] ps at fast"

set used [open ${stem}_spares.csv w]
puts $used "spare,cluster,master,patch_cell"
set count 0
for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS) && $hold < $margin} {incr round} {
  set ::touched [dict create]
  set free [eco_free_spares]
  set ends [find_timing_paths -path_delay min -corner fast -slack_max $margin -group_path_count 1000 \
    -endpoint_path_count 1]
  global_route -start_incremental
  set buffered 0
  foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    set split [string last / $pin]
    set inst [$::block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nearest [eco_nearest_spare $free BUFx2_ASAP7_75t_L [eco_centre $inst]]
    if {$nearest eq ""} {
      error "eco hold $mode: no free spare buffer for $pin"
    }
    lassign $nearest distance spare
    set buffer [lindex [dict get $free $spare] 3]
    dict unset free $spare
    incr count
    set net [odb::dbNet_create $::block eco_hold_net_${mode}_$count]
    $buffer setDoNotTouch 0
    eco_free_net [[$buffer findITerm A] getNet]
    eco_free_net [$iterm getNet]
    eco_connect [$buffer findITerm A] [$iterm getNet]
    eco_connect [$buffer findITerm Y] $net
    eco_connect $iterm $net
    $buffer setDoNotTouch 1
    puts $used [join [list $spare [lindex [dict get $::spares $spare] 0] [[$buffer getMaster] getName] "hold:$pin"] ,]
    puts $report [format "  %s before %s, %.1f um away, slack %.1f ps" $spare $pin [expr {double($distance) / $dbu}] \
      [get_property $end slack]]
    incr buffered
  }
  dict for {name pins} $::touched {
    set touched_net [$::block findNet $name]
    if {$touched_net ne "NULL" && [$touched_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$touched_net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc ${stem}_drc.rpt -verbose 1
  eco_hold_again

  extract $stem
  set hold [sta::worst_slack -min -corner fast]
  set line [format "%s round %d: %d spare buffers, %d nets rerouted, %d violations; hold %.1f ps at fast, setup %.1f ps at slow" \
    $mode $round $buffered [dict size $::touched] [eco_violations ${stem}_drc.rpt] $hold [sta::worst_slack -max -corner slow]]
  puts $report $line
  puts "eco hold $line"
}
close $used

# The router's check of the whole block, as after the fill of an all-layer ECO
drt::check_drc -output_file ${stem}_check.rpt
set violations [eco_violations ${stem}_check.rpt]
puts $report "router check: $violations violations"
puts "eco hold $mode: $violations violations in the router's check"
close $report
if {$hold < 0} {
  error "eco hold $mode: hold misses by [format %.1f [expr {-$hold}]] ps after the repair"
}
puts "eco hold $mode: [format %.1f $hold] ps at fast, $count spare buffers"
write_db $stem.odb
