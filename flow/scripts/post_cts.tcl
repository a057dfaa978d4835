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

# Move a late SRAM clock up the tree. A macro far from its leaf, such as the
# line buffer banks at the west edge, is clocked through a long wire and
# arrived up to 30 ps after the registers. Its buffer is fed one level higher
# where that brings its clock pin closer to the mean register arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc post_cts_mean_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
set mean [post_cts_mean_arrival]
set moved 0
for {set index 0} {$index < [llength $::clock_macro_pins]} {incr index} {
  lassign [lindex $::clock_macro_pins $index] inst_name pin_name
  set pin [get_pins [string map {\\ {}} $inst_name]/$pin_name]
  set late [expr {[get_property $pin arrival_max_rise] - $mean}]
  set buffer [$block findInst clock_macro_$index]
  set feed [[$buffer findITerm A] getNet]
  set driver [[$feed getFirstOutput] getInst]
  set level [expr {[get_property [get_pins clock_macro_$index/A] arrival_max_rise] - \
    [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
  set message [format "post_cts: %s/%s %+.1f ps from the mean register arrival" $inst_name $pin_name $late]
  if {$late > $level / 2 && [regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]] && ![$driver isDoNotTouch]} {
    set above [[$driver findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $above
    append message [format ", fed from %s one level up (%.1f ps a level)" [$above getName] $level]
    incr moved
  }
  puts $message
}
if {$moved} {
  estimate_parasitics -placement
  set mean [post_cts_mean_arrival]
  for {set index 0} {$index < [llength $::clock_macro_pins]} {incr index} {
    lassign [lindex $::clock_macro_pins $index] inst_name pin_name
    set pin [get_pins [string map {\\ {}} $inst_name]/$pin_name]
    puts [format "post_cts: %s/%s %+.1f ps from the mean register arrival after the move" $inst_name $pin_name \
      [expr {[get_property $pin arrival_max_rise] - $mean}]]
  }
}
source [file join [file dirname [info script]] scan_reorder.tcl]

# Read the constraints again, so that port budgets count from the mean
# arrival of the built tree, then repair setup and hold at both corners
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
