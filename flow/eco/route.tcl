# Detailed routing of an ECO step; wires that still serve stay

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DIR)/$::env(ECO_ROUTE_FROM).odb
source [file join [file dirname [info script]] places.tcl]
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set stem $::env(ECO_DIR)/$::env(ECO_ROUTE_TO)
detailed_route -output_drc ${stem}_drc.rpt -verbose 1

set violations [eco_violations ${stem}_drc.rpt]
puts "eco route: $violations violations left"

write_db $stem.odb
write_def $stem.def
