# Scan flip-flop swap

# The kit's scan flop has extra pins, so swapMaster refuses it: each flop is
# rebuilt under its own name with the same connections instead.

set scan_block [ord::get_db_block]
set scan_db [$scan_block getDb]

# find the scan enable net
set scan_enable_port [$scan_block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan_swap: the design has no scan_en port"
}
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $scan_block scan_en]
  $scan_enable_port connect $scan_enable_net
}

# collect the flops to swap
set swap_list {}
set scan_kept 0
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    set scan_master [$scan_db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
    if {$scan_master eq "NULL"} {
      error "scan_swap: no scan flop SDFHx${drive}_ASAP7_75t_${flavour} for [$inst getName]"
    }
    lappend swap_list [list $inst $scan_master]
  } elseif {[string match SDFH* $master_name]} {
    incr scan_kept
  } elseif {[regexp {^(DFF|ASYNC_DFF|SDF|DHL|DLL)} $master_name]} {
    error "scan_swap: [$inst getName] is a $master_name, which has no scan twin here"
  }
}
puts "scan_swap: [llength $swap_list] flops to swap, $scan_kept already scan flops"

# rebuild each flop as a scan flop
foreach pair $swap_list {
  lassign $pair inst scan_master
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set placed [$inst isPlaced]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  set new_inst [odb::dbInst_create $scan_block $scan_master "${name}__scan"]
  odb::dbInst_destroy $inst
  $new_inst rename $name
  foreach {pin net} $connections {
    [$new_inst findITerm $pin] connect $net
  }
  [$new_inst findITerm SE] connect $scan_enable_net
  if {$placed} {
    $new_inst setOrient $orient
    $new_inst setLocation {*}$location
    $new_inst setPlacementStatus $status
  }
}

# report what the chains will hold
set scan_flops 0
foreach inst [$scan_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "scan_swap: $scan_flops scan flops, SE on [$scan_enable_net getName], SI left for stitching"
