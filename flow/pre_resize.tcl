# Ahead of the repair after the last global placement

# The last global placement moved the scan flops away from the groups drawn
# at stitching, so the scan_en tree is drawn again from their places. Its new
# nets carry no dont_touch, and repair may buffer any that still breaks a
# limit.
source [file join [file dirname [info script]] scan_enable.tcl]
scan_enable_tree "scan regroup"

# test_mode and scan_en are held constant by the mission-mode constraints,
# and repair leaves constant nets as they are. Sign-off checks their slew in
# every mode, and the test_mode nets to the clock gates reached 0.397 ns at
# SS against 0.32 ns (run 009), so this repair sees both pins switching.
unset_case_analysis [get_ports {test_mode scan_en}]
