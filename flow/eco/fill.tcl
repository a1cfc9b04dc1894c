# Fill, supplies and a last count of violations

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set folder $::env(ECO_DIR)
read_db $folder/$::env(ECO_FILL_FROM).odb
source [file join [file dirname [info script]] places.tcl]

set stem $folder/$::env(ECO_FILL_TO)
# A prefix of their own keeps the new fill from taking the names of fill
# that the ECO removed
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

drt::check_drc -output_file ${stem}_drc.rpt
puts "eco fill: [eco_violations ${stem}_drc.rpt] violations"

write_db $stem.odb
