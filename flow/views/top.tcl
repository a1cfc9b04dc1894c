# The block's LEF abstract in an empty top: placed, supplied from M8 and
# every pin routed to a port of the top

set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(VIEWS_THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(VIEWS_LEF)
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)

# The block's pins stay on the routing tracks only where its origin lies on
# a multiple of 1.728 um in x (sites, M5 and M7 pitches) and of 8.64 um in y
# (rows and the M6 pitch), hence a margin of 17.28 um
set master [[ord::get_db] findMaster $::env(VIEWS_CELL)]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set margin 17.28
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set instance [$block findInst u_block]
$instance setOrigin [ord::microns_to_dbu $margin] [ord::microns_to_dbu $margin]
$instance setPlacementStatus FIRM

# Supplies: M8 straps over the block, joined to its M7 straps
add_global_connection -net VDD -inst_pattern u_block -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern u_block -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
define_pdn_grid -name block -voltage_domains CORE -macro -instances u_block
add_pdn_connect -grid block -layers {M7 M8}
pdngen

foreach name {VDD VSS} {
  set count 0
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "M7" && [[$via getTopLayer] getName] eq "M8"} {
        incr count
      }
    }
  }
  puts "views top: $name joined to the block by $count M7 to M8 vias"
  if {!$count} {
    error "the chip grid does not reach the block's $name straps"
  }
}

# Signals from the block's pins to the top's ports
place_pins -hor_layers M6 -ver_layers M5 -corner_avoidance 2 -min_distance 0.1
set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $::env(VIEWS_DRC)

set open 0
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  incr nets
  if {[$net getWire] eq "NULL"} {
    incr open
    puts "views top: [$net getName] has no wire"
  }
}
puts "views top: $nets nets, $open without a wire"
if {$open} {
  error "$open nets to the block's pins were not routed"
}
if {[file size $::env(VIEWS_DRC)] > 0} {
  error "the router left violations, see $::env(VIEWS_DRC)"
}
