# The release's synthesis script for a change's patched RTL, holding the
# registers that eco/NAME/kept_registers.txt lists (one pattern a line, on
# the names as read, such as u_recout/high_word_q[56]).
#   gatesyn tools/eco_synth.tcl OUT_DIR SDC SOURCES..

# A metal-only change leaves every register of the release layout in place,
# also those that the patched RTL no longer reads. Synthesis would drop
# them, and sign-off's equivalence check then paired the change's LOSS flag
# with one of them, a constant register left in the layout.
rename synthesize release_synthesize
proc synthesize {args} {
    set kept {}
    if {[info exists ::env(ECO_SYNTH_KEEP)] && $::env(ECO_SYNTH_KEEP) ne ""} {
        set channel [open $::env(ECO_SYNTH_KEEP)]
        set patterns [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*(#|$)}]
        close $channel
        set cells [get_cells -hierarchical *]
        foreach pattern $patterns {
            set found 0
            foreach cell $cells {
                set name [get_full_name $cell]
                if {$name eq $pattern || [string first "$pattern\$" $name] == 0} {
                    lappend kept $cell
                    incr found
                }
            }
            if {!$found} {
                error "eco synthesis: no register $pattern to keep"
            }
        }
        set_dont_touch $kept
    }
    puts "eco synthesis: [llength $kept] registers kept"
    release_synthesize {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
