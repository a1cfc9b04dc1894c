# Parasitics of the final layout

source [file dirname [info script]]/load.tcl

# Every cut layer that signals use must have a resistance by now
set tech [ord::get_db_tech]
foreach layer {V1 V2 V3 V4 V5 V6 V7} {
  set ohms [[$tech findLayer $layer] getResistance]
  if {$ohms <= 0} {
    error "cut layer $layer has no resistance"
  }
}

# The rules file holds one model, so this one extraction serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
