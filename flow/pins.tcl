# Pins as the pin table of the base placement gives them

source [file join [file dirname [info script]] pin_table.tcl]

# The scan pins wait for the scan stitch. Once every pin is placed, the flow
# skips the global placement by which the stitch orders its chains.
place_table_pins pins 0
