# Floorplan and scan check

set check_name check_floorplan
source [file join [file dirname [info script]] check_common.tcl]

# targets of the specification
set target_utilization 54.0
set utilization_tolerance 1.0
set fixed_die {301.32 150.66}
set fixed_core {297.0 146.34}
set target_ratio 2.0
set ratio_tolerance 0.005
set top_signal_layer M7
set chain_count 16
set chain_spread 1
set macro_counts {fakeram_256x128 4 fakeram_256x64 1 fakeregfile_128x64 2}
set macro_orients {R0 MY}
set paired_masters {fakeram_256x128}
set min_pin_channel_um 5.0
set max_partner_distance_um 40.0

set settings [check_input CHECK_CONFIG]
set pin_order_file [check_input CHECK_PIN_ORDER]
set floorplan [check_read_def [check_input CHECK_FLOORPLAN_DEF]]
set block [check_read_def [check_input CHECK_DEF]]
set tech [[$block getDataBase] getTech]

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [check_um [$die dx]]
set die_height [check_um [$die dy]]
set ratio [expr {$die_width / $die_height}]
check_expect outline [expr {abs($ratio - $target_ratio) <= $ratio_tolerance * $target_ratio}] \
  [format "die %.3f x %.3f um, %.4f:1 against %.1f:1" $die_width $die_height $ratio $target_ratio]
set fixed_outline [expr {[check_um [[$floorplan getDieArea] dx]] == $die_width && [check_um [[$floorplan getDieArea] dy]] == $die_height}]
check_expect outline_kept $fixed_outline "the placed die equals the floorplan's"
set core_size [list [check_um [$core dx]] [check_um [$core dy]]]
check_expect outline_fixed [expr {[list $die_width $die_height] == $fixed_die && $core_size == $fixed_core}] \
  [format "die %s um and core %s um against the outline fixed at RTL freeze, %s and %s" \
    [join [list $die_width $die_height] " x "] [join $core_size " x "] [join $fixed_die " x "] [join $fixed_core " x "]]

# Utilization at the floorplan: cells, taps and macros over the core. The
# outline was derived at 54% and is fixed, so a smaller netlist gives less,
# and only a netlist that would crowd the core past 55% fails.
set used 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan getCoreArea]
set utilization [expr {100.0 * $used / (double([$floorplan_core dx]) * [$floorplan_core dy])}]
check_expect utilization [expr {$utilization <= $target_utilization + $utilization_tolerance}] \
  [format "%.2f%% at the floorplan, at most %.1f%% in the fixed outline" $utilization [expr {$target_utilization + $utilization_tolerance}]]
set placed_used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_used [expr {$placed_used + double([$master getWidth]) * [$master getHeight]}]
}
check_note [format "utilization %.2f%% in %s" [expr {100.0 * $placed_used / (double([$core dx]) * [$core dy])}] $::env(CHECK_DEF)]

# flow settings
set utilization_setting [check_setting $settings CORE_UTILIZATION]
check_expect setting_utilization [expr {$utilization_setting eq $target_utilization || $utilization_setting eq int($target_utilization)}] \
  "CORE_UTILIZATION is '$utilization_setting'"
set aspect_setting [check_setting $settings CORE_ASPECT_RATIO]
check_expect setting_aspect [expr {[string is double -strict $aspect_setting] && abs($aspect_setting * $target_ratio - 1.0) < 1e-6}] \
  "CORE_ASPECT_RATIO is '$aspect_setting'"
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set max_layer [check_setting $settings MAX_ROUTING_LAYER]
set max_layer_object [$tech findLayer $max_layer]
check_expect setting_layers [expr {$max_layer_object ne "NULL" && [$max_layer_object getRoutingLevel] > 0 && [$max_layer_object getRoutingLevel] <= $top_level}] \
  "MAX_ROUTING_LAYER is '$max_layer', signals stay on $top_signal_layer or below"

# macros: count, orientation, flush with the north edge
set macros {}
array unset found_masters
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    incr found_masters([[$inst getMaster] getName])
  }
}
foreach {master count} $macro_counts {
  set seen [expr {[info exists found_masters($master)] ? $found_masters($master) : 0}]
  check_expect macro_count/$master [expr {$seen == $count}] "$seen placed, $count planned"
}
foreach inst $macros {
  set name [check_plain_name [$inst getName]]
  set box [$inst getBBox]
  check_expect macro_orient/$name [expr {[$inst getOrient] in $macro_orients}] \
    "[$inst getOrient], pins face east or west and the macro stands upright"
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  check_expect macro_north/$name [expr {[$box yMax] > [$core yMax] - $row_height && [$box yMax] <= [$die yMax]}] \
    [format "top edge at %.3f um, core top at %.3f um, no row fits above" [check_um [$box yMax]] [check_um [$core yMax]]]
}

# macro pin edges face open core, or a channel to another macro
proc pin_side {inst} {
  set box [$inst getBBox]
  set x_sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set x_sum [expr {$x_sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  return [expr {$x_sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}
foreach inst $macros {
  set name [check_plain_name [$inst getName]]
  set box [$inst getBBox]
  set side [pin_side $inst]
  if {$side eq "west"} {
    set gap [expr {[$box xMin] - [$core xMin]}]
  } else {
    set gap [expr {[$core xMax] - [$box xMax]}]
  }
  set facing ""
  set mirrored 0
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
      set distance [expr {[$box xMin] - [$other_box xMax]}]
    } elseif {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
      set distance [expr {[$other_box xMin] - [$box xMax]}]
    } else {
      continue
    }
    if {$distance < $gap && [check_um $distance] <= $max_partner_distance_um} {
      set gap $distance
      set facing $other
    }
  }
  set channel [check_um $gap]
  set wide [expr {$channel >= $min_pin_channel_um}]
  if {$facing eq ""} {
    check_expect macro_channel/$name $wide [format "pins on the %s edge, %.2f um to the core edge or open core" $side $channel]
  } else {
    set other_side [pin_side $facing]
    set mirrored [expr {$other_side ne $side}]
    check_expect macro_channel/$name $wide \
      [format "pins on the %s edge, %.2f um channel to %s, whose pins face %s" $side $channel \
        [check_plain_name [$facing getName]] [expr {$mirrored ? "back" : "away"}]]
  }

  # line-buffer banks stand in mirrored pairs around their pin channel
  if {[[$inst getMaster] getName] in $paired_masters} {
    check_expect macro_pair/$name [expr {$facing ne "" && $mirrored}] \
      [expr {$facing eq "" ? "no bank faces its pins" : "faces [check_plain_name [$facing getName]] across its pin channel"}]
  }
}

# keep-outs: no logic cell inside a macro's halo
set halo [check_setting $settings MACRO_PLACE_HALO]
if {[llength $halo] != 2 || ![string is double -strict [lindex $halo 0]] || ![string is double -strict [lindex $halo 1]]} {
  check_fail keepout "MACRO_PLACE_HALO is '$halo', not two numbers"
} else {
  set halo_x [expr {int(round([lindex $halo 0] * $check_dbu))}]
  set halo_y [expr {int(round([lindex $halo 1] * $check_dbu))}]
  foreach inst $macros {
    set box [$inst getBBox]
    set intruders {}
    foreach cell [$block getInsts] {
      set master [$cell getMaster]
      if {[$master isBlock] || [check_is_physical [$master getName]] || ![$cell isPlaced]} {
        continue
      }
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > [$box xMin] - $halo_x && [$cell_box xMin] < [$box xMax] + $halo_x &&
          [$cell_box yMax] > [$box yMin] - $halo_y && [$cell_box yMin] < [$box yMax] + $halo_y} {
        lappend intruders [check_plain_name [$cell getName]]
      }
    }
    check_expect keepout/[check_plain_name [$inst getName]] [expr {[llength $intruders] == 0}] \
      "[llength $intruders] cells inside the $halo um halo [lrange $intruders 0 2]"
  }
}

# pins: every signal pin on the south edge, in the recorded order
set handle [open $pin_order_file]
set pin_order {}
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend pin_order $line
  }
}
close $handle
set pins {}
set off_edge {}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      lappend boxes $pin_box
    }
  }
  if {[llength $boxes] == 0} {
    lappend off_edge "[$bterm getName] (unplaced)"
    continue
  }
  set pin_box [lindex $boxes 0]
  if {[$pin_box yMin] != [$die yMin]} {
    lappend off_edge [$bterm getName]
  }
  foreach pin_box $boxes {
    set layer [$pin_box getTechLayer]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
      lappend high_pins [$bterm getName]
    }
  }
  lappend pins [list [$bterm getName] [expr {[$pin_box xMin] + [$pin_box xMax]}]]
}
check_expect pins_south [expr {[llength $off_edge] == 0}] \
  "[expr {[llength $pins] - [llength $off_edge]}] of [llength $pins] signal pins on the south edge [lrange $off_edge 0 4]"
set placed_order [lmap pin [lsort -integer -index 1 $pins] {lindex $pin 0}]
set first_difference -1
for {set index 0} {$index < max([llength $placed_order], [llength $pin_order])} {incr index} {
  if {[lindex $placed_order $index] ne [lindex $pin_order $index]} {
    set first_difference $index
    break
  }
}
if {$first_difference < 0} {
  check_pass pin_order "[llength $pin_order] pins from west to east as $pin_order_file lists them"
} else {
  check_fail pin_order "position $first_difference holds '[lindex $placed_order $first_difference]', the order file '[lindex $pin_order $first_difference]' ([llength $placed_order] pins placed, [llength $pin_order] listed)"
}
check_expect pin_layers [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] signal pins above $top_signal_layer [lrange $high_pins 0 4]"

# routing layers of the signal wires, where the design is routed
set wired_nets 0
set high_nets {}
set handle [open $::env(CHECK_DEF)]
set in_nets 0
set net_name ""
set net_high 0
while {[gets $handle line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS } $line]
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set net_name $name
    set net_high 0
    set net_wired 0
  }
  foreach {match layer_name} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER) (\S+)} $line] {
    if {!$net_wired} {
      set net_wired 1
      incr wired_nets
    }
    set layer [$tech findLayer $layer_name]
    if {!$net_high && ($layer eq "NULL" || [$layer getRoutingLevel] > $top_level)} {
      set net_high 1
      lappend high_nets [check_plain_name $net_name]
    }
  }
}
close $handle
if {$wired_nets == 0} {
  check_note "no signal net is routed yet, so only the settings and pins hold the layers"
} else {
  check_expect signal_layers [expr {[llength $high_nets] == 0}] \
    "[llength $high_nets] of $wired_nets routed signal nets above $top_signal_layer [lrange $high_nets 0 4]"
}

# scan: find every flop but the spares, and the synchronizer's first stage
set flops {}
set spare_flops 0
set first_stage ""
foreach inst [$block getInsts] {
  if {![check_is_flop [[$inst getMaster] getName]]} {
    continue
  }
  if {[check_is_spare_flop $inst]} {
    incr spare_flops
    continue
  }
  lappend flops $inst
  if {[string match u_reset_sync.* [check_plain_name [$inst getName]]]} {
    set data [$inst findITerm D]
    if {$data ne "NULL" && [check_source [$data getNet]] eq {port rst_n}} {
      set first_stage $inst
    }
  }
}
check_expect reset_first_stage [expr {$first_stage ne ""}] \
  "first stage of the reset synchronizer: [expr {$first_stage eq "" ? "none fed by rst_n under u_reset_sync" : [check_plain_name [$first_stage getName]]}]"

# scan: trace each chain from scan_in to scan_out
set in_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    check_fail chain/$chain "scan_in\[$chain\] is missing or drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set problem ""
  while {1} {
    set next {}
    foreach sink [check_sinks $net] {
      lassign $sink kind object
      if {$kind eq "port"} {
        if {[string match scan_out* $object]} {
          lappend next $sink
        }
      } elseif {[[$object getMTerm] getName] eq "SI"} {
        lappend next $sink
      }
    }
    if {[llength $next] != 1} {
      set where [expr {$last eq "" ? "scan_in\[$chain\]" : [check_plain_name [$last getName]]}]
      set problem "[llength $next] scan inputs or scan_out ports follow $where"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        set problem "the chain ends on $object"
      }
      break
    }
    set inst [$object getInst]
    if {[dict exists $in_chain $inst]} {
      set problem "[check_plain_name [$inst getName]] is reached twice"
      break
    }
    dict set in_chain $inst $chain
    incr length
    set last $inst
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      set problem "[check_plain_name [$inst getName]] drives no net"
      break
    }
    set net [$output getNet]
  }
  if {$problem eq "" && $last ne "" && $last eq $first_stage} {
    set problem "the chain ends on the reset synchronizer's first stage"
  }
  if {$problem eq ""} {
    check_pass chain/$chain "$length flops from scan_in\[$chain\] to scan_out\[$chain\]"
    lappend lengths $length
  } else {
    check_fail chain/$chain "$problem, after $length flops"
  }
}
if {[llength $lengths] == $chain_count} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check_expect chain_balance [expr {$spread <= $chain_spread}] \
    "lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], spread $spread, at most $chain_spread"
} else {
  check_fail chain_balance "[llength $lengths] of $chain_count chains traced"
}
set outside {}
foreach inst $flops {
  if {![dict exists $in_chain $inst]} {
    lappend outside [check_plain_name [$inst getName]]
  }
}
check_expect chain_members [expr {[llength $outside] == 0 && [llength $flops] > 0}] \
  "[dict size $in_chain] of [llength $flops] flops in a chain [lrange $outside 0 2], $spare_flops spare flops outside them"

# scan: every scan enable pin, on flops and clock gates, comes from scan_en
set enable_pins 0
set stray {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {(![check_is_scan_flop $master_name] && ![string match ICG* $master_name]) || [check_is_spare_flop $inst]} {
    continue
  }
  incr enable_pins
  set enable [$inst findITerm SE]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL" || [check_source [$enable getNet]] ne {port scan_en}} {
    lappend stray [check_plain_name [$inst getName]]
  }
}
check_expect scan_enable [expr {[llength $stray] == 0 && $enable_pins > 0}] \
  "[expr {$enable_pins - [llength $stray]}] of $enable_pins SE pins reach scan_en through buffers [lrange $stray 0 2], spare flops aside"

check_finish
