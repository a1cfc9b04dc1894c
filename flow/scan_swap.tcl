# Scan flops in place of the plain ones

set block [ord::get_db_block]
set db [ord::get_db]

# The reset synchronizers sample an asynchronous pin, so they stay plain
set plain_patterns {u_rst_core.* u_rst_axil.*}

set scan_enable [$block findBTerm scan_en]
set scan_net [$scan_enable getNet]
if {$scan_net eq "NULL"} {
  set scan_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_net
}

# Plain flop to scan twin of the same drive and flavour. ASAP7's scan flops
# have only QN, like the plain flops that synthesis is allowed, so every
# chain inverts at each stage.
proc scan_twin {name} {
  if {[regexp {^DFF([HL])QN(x\d+)(_ASAP7_75t_\w+)$} $name -> edge size suffix]} {
    return SDF$edge$size$suffix
  }
  if {[regexp {^DFF[HL]Q(x\d+)_} $name]} {
    error "scan swap: $name has no scan twin with Q; synthesis must not use it"
  }
  return ""
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set plain 0
  foreach pattern $plain_patterns {
    if {[string match $pattern $name]} {
      set plain 1
    }
  }
  if {$plain} {
    lappend kept $name
    continue
  }

  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL"} {
    error "scan swap: no master $twin for $name"
  }
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin_master $name]

  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_net
  incr swapped
}

puts "scan swap: $swapped flops swapped, [llength $kept] kept plain: $kept"
