# Technology, cells and macros, with their Liberty at VIEWS_CORNER

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEWS_CORNER)
set macros {fakeram7_2048x39 fakeram7_256x32 fakeram7_128x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Liberty, LVT first, since the first library sets the units (ps and fF)
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {LVT RVT SLVT} {
  dict for {group release} $releases {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      error "no $group $vt library at corner $corner"
    }
    read_liberty [lindex $found 0]
  }
}

# The macros have a typical view only, which the constraints derate
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# The technology LEF has no via resistance. The platform's values are set
# once the Liberty units are known, as the flow sets them.
source $platform/setRC.tcl

