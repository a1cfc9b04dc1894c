# Names, pins and connections of the ECO steps

# Names as the netlist or the database writes them
proc eco_variants {name} {
  set plain [string map {\\[ [ \\] ]} $name]
  set escaped [string map {[ \\[ ] \\]} $plain]
  return [lsort -unique [list $name $escaped $plain]]
}

proc eco_find {kind name} {
  foreach variant [eco_variants $name] {
    set object [$::block find$kind $variant]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return ""
}

proc eco_new_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

# Pins of a net
proc eco_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

proc eco_touch {net} {
  if {$net ne "NULL" && $net ne "" && ![dict exists $::touched [$net getName]]} {
    dict set ::touched [$net getName] [eco_pins $net]
  }
}

proc eco_connect {iterm net} {
  eco_touch [$iterm getNet]
  eco_touch $net
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc eco_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco edit: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

# Nets of net: and pin: references
proc eco_reference {kind target} {
  switch $kind {
    net {
      set net [eco_find Net $target]
      if {$net eq ""} {
        error "eco edit: no net $target"
      }
      return $net
    }
    pin {
      set split [string last / $target]
      set inst [eco_find Inst [string range $target 0 [expr {$split - 1}]]]
      if {$inst eq ""} {
        error "eco edit: no cell for pin $target"
      }
      set net [[eco_pin $inst [string range $target [expr {$split + 1}] end]] getNet]
      if {$net eq "NULL"} {
        error "eco edit: pin $target is on no net"
      }
      return $net
    }
  }
  error "eco edit: reference kind $kind"
}
