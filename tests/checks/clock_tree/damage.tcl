# Late clock leaf for the clock check test

set db [odb::dbDatabase_create]
foreach lef $::env(CHECK_LEFS) {
  odb::read_lef $db $lef
}
set block [[odb::read_def [$db getTech] $::env(DAMAGE_IN)] getBlock]
set master [$db findMaster BUFx2_ASAP7_75t_L]
set stages 6

# Find the clock leaf of the first register that matches the pattern, such
# as the input skid buffer's for a late port branch
set pattern $::env(DAMAGE_REGISTERS)
set leaf ""
foreach inst [$block getInsts] {
  if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set leaf [[$inst findITerm CLK] getNet]
    break
  }
}
if {$leaf eq ""} {
  error "damage: no register matches $pattern"
}
set sinks {}
foreach iterm [$leaf getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}

# Put a chain of small buffers between the leaf and its registers
lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
foreach iterm $sinks {
  $iterm disconnect
}
set from $leaf
for {set stage 0} {$stage < $stages} {incr stage} {
  set inst [odb::dbInst_create $block $master damage_delay_$stage]
  set net [odb::dbNet_create $block damage_delay_$stage]
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set from $net
}
foreach iterm $sinks {
  $iterm connect $from
}
puts "damage: [llength $sinks] clock pins of leaf [$leaf getName] moved behind $stages buffers"

odb::write_def $block $::env(DAMAGE_OUT)
