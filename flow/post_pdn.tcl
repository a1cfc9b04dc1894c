# After the power grid: pins from the pin table, then the spare cells

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] spares.tcl]
