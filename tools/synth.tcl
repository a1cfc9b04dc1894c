# gatesyn script for pqi and pqi7: [SYNTH_TOP=T SYNTH_DEFINES='N=V ..'] gatesyn tools/synth.tcl OUT_DIR SDC SOURCES..
lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set top pqi
if {[info exists ::env(SYNTH_TOP)] && $::env(SYNTH_TOP) ne ""} {
    set top $::env(SYNTH_TOP)
}
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend defines -define $define
    }
}
file mkdir $out_dir

# SYNTH_THREADS caps the threads where runs share the machine
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# Slow-corner Liberty, one set of five files per threshold flavour
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]

proc slow_libs {lib_dir vt} {
    return [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}

# LVT comes first because the first library sets the units (ps, fF). SLVT is
# offered beside it, and synthesis takes it only where LVT misses the clock.
read_liberty [slow_libs $lib_dir LVT]
read_liberty [slow_libs $lib_dir SLVT]

# RVT is read only for the clock-gate and tie cells that the RTL instantiates and the
# port driver that the constraints name. Nothing is mapped to it.
read_liberty -dont_use *_ASAP7_75t_R [slow_libs $lib_dir RVT]
unset_dont_use ICGx1_ASAP7_75t_R
unset_dont_use {TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}

# The macros' views are in ns and pF, so they must come after the cells
set macro_libs {}
foreach macro {fakeram7_2048x39 fakeram7_256x32 fakeram7_128x64} {
    lappend macro_libs $lib_dir/$macro.lib
}
read_liberty $macro_libs

# The equivalence check reads the same files
set channel [open $out_dir/libraries.txt w]
puts $channel [join [concat [slow_libs $lib_dir LVT] [slow_libs $lib_dir SLVT] [slow_libs $lib_dir RVT] $macro_libs] \n]
close $channel

# Cells the layout does not take: the platform's smallest sizes and the scan
# flops, which are swapped in after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*}

# Flops and latches without a scan twin, so that every register lands on a
# DFFHQN (or DFFLQN) that the layout can swap for the SDFH (SDFL) of its size
set_dont_use {DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart, so cells carry their unit's name in the flat netlist
set units {pqi_input pqi_linebuf pqi_vfilter pqi_hfilter pqi_score pqi_blob pqi_recout pqi_csr}
set_keep_hierarchy $units

read_rtl -top $top {*}$defines {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Every clock gate of the RTL stays, also one whose enable is constant (the
# wrapper's cell is u_icg)
set_dont_touch [get_cells -hierarchical *u_icg]

# The revision's tie cells and their nets stay, and the read mux reads the
# nets rather than the constants, so that a metal change can move a bit to
# a tie of the other level
set_dont_touch [get_cells -hierarchical *u_revision*u_tie]
set_dont_touch [get_nets -hierarchical *revision*]

synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_count 5 > $out_dir/paths.txt
report_cell_usage > $out_dir/cell_usage.txt

# Cells by unit and by flavour, macros aside
set total 0
set slvt 0
set by_unit {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match fakeram7_* $master]} {
        continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
    set unit top
    regexp {^\\?(u_[a-z0-9_]+)[./]} [get_full_name $cell] -> unit
    dict incr by_unit $unit
}

set report [open $out_dir/cells.txt w]
puts $report [format "%-12s %8s" unit cells]
foreach unit [lsort [dict keys $by_unit]] {
    puts $report [format "%-12s %8d" $unit [dict get $by_unit $unit]]
}
puts $report [format "%-12s %8d" total $total]
puts $report [format "SLVT %d of %d cells (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
close $report

# Netlist, flat, with the unit path in front of every cell name
write_netlist -flat -paths $out_dir/$top.v

# The constraints as one file, with every sourced part written in place
proc expand_sdc {path} {
    set folder [file dirname $path]
    set channel [open $path]
    set text ""
    foreach line [split [read -nonewline $channel] \n] {
        if {[regexp {^source \[file join \$sdc_dir (\S+)\]$} $line -> part]} {
            append text [expand_sdc [file join $folder $part]] \n
        } else {
            append text $line \n
        }
    }
    close $channel
    return $text
}

set channel [open $out_dir/$top.sdc w]
puts -nonewline $channel [expand_sdc $sdc_file]
close $channel
