# LEF abstract and netlists of the final layout

source [file dirname [info script]]/load.tcl

# M1 to M7 are blocked over the whole block, and M8 and M9 are left to the
# chip's grid
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# Taps, fill and decaps have no function, so the timing netlist leaves them out
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $::env(VIEWS_PHYSICAL)
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
