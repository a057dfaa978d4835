# Clock tree completion and timing repair

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Collect the nets of the ungated tree below the trunk's end with their
# inversion
set core_net [$block findNet $::clock_core_net]
set leaves {}
set nets [list [list $core_net 0]]
while {[llength $nets]} {
  lassign [lindex $nets 0] net inverted
  set nets [lrange $nets 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $name]} {
      lappend nets [list [[$inst findITerm Y] getNet] $inverted]
    } elseif {[regexp {^(INV|CKINV)} $name]} {
      lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } elseif {[string match SDFH* $name]} {
      incr registers
    }
  }
  if {$registers && !$inverted && $net ne $core_net} {
    set driver [[$net getFirstOutput] getInst]
    set box [$driver getBBox]
    lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {![llength $leaves]} {
  utl::error FLW 950 "no ungated register leaf below [$core_net getName]"
}

# Hang each SRAM clock pin on the register tree. A buffer of its own next to
# the pin is fed from the net above the nearest leaf, so the macro is clocked
# at the level of the registers around it even where that leaf is far away.
set flavour [string map {VT {}} [lindex $::env(ASAP7_USE_VT) 0]]
set macro_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_$flavour]
set index 0
foreach entry $::clock_macro_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_master clock_macro_$index]
  set net [odb::dbNet_create $block clock_macro_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "post_cts: %s/%s on clock_macro_%d, fed from %s beside leaf %s %.1f um away" \
    $inst_name $pin_name $index [$parent getName] [$best getName] [expr {double($best_distance) / $dbu}]]
  incr index
}
detailed_placement
source [file join [file dirname [info script]] scan_reorder.tcl]

# Read the constraints again, so that port budgets count from the mean
# arrival of the built tree, then repair setup and hold at both corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Count the buffers in front of each SRAM input, whose pin channels were
# sized for about five
set most 0
set total 0
set inputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [list [$inst getName] [[$iterm getMTerm] getName]]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $pin in $::clock_macro_pins} {
      continue
    }
    set count 0
    set net [$iterm getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      incr count
      set net [[[$driver getInst] findITerm A] getNet]
    }
    incr inputs
    incr total $count
    set most [expr {max($most, $count)}]
  }
}
puts [format "post_cts: %d SRAM inputs, %.2f buffers in front of each on average, %d at most" \
  $inputs [expr {double($total) / max($inputs, 1)}] $most]
