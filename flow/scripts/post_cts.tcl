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

# Hang each SRAM clock gate on the register tree. It is moved next to the
# pin that it drives and fed from the net above the nearest leaf. The gate
# is slower than a leaf buffer, and the line-buffer banks stand far from
# their leaf, so fed there the macros were clocked up to 40 ps after the
# mean register arrival, which every SRAM input then paid in hold buffers.
# A gate that is still more than 10 ps late is fed one level higher, up to
# three times. The smallest gate is too weak for the macro pin.
set flavour [string map {VT {}} [lindex $::env(ASAP7_USE_VT) 0]]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_$flavour]
set gate_pins {}
foreach gate_name $::clock_macro_gates {
  set gate [$block findInst $gate_name]
  set pin [lindex [lmap sink [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$sink isInputSignal]} {set sink} else continue
  }] 0]
  set box [$pin getBBox]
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
  $gate swapMaster $gate_master
  [$gate findITerm CLK] connect $parent
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend gate_pins [list $gate [string map {\\ ""} [[$pin getInst] getName]]/[[$pin getMTerm] getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}

# Time the macro clocks against the mean register arrival
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc post_cts_mean_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / max($count, 1)}]
}
proc post_cts_macro_late {pin_name mean} {
  foreach pin [get_pins -hierarchical *u_macro/*clk] {
    if {[get_full_name $pin] eq $pin_name} {
      return [expr {[get_property $pin arrival_max_rise] - $mean}]
    }
  }
  utl::error FLW 951 "no clock arrival at $pin_name"
}
set mean [post_cts_mean_arrival]
foreach entry $gate_pins {
  lassign $entry gate pin_name leaf distance
  set late [post_cts_macro_late $pin_name $mean]
  set climbs 0
  while {$late > 10.0 && $climbs < 3} {
    set parent [[$gate findITerm CLK] getNet]
    set above [$parent getFirstOutput]
    if {$above eq "NULL" || [$parent getName] eq $::clock_core_net || ![regexp {^BUF} [[[$above getInst] getMaster] getName]]} {
      break
    }
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [[[$above getInst] findITerm A] getNet]
    estimate_parasitics -placement
    set late [post_cts_macro_late $pin_name $mean]
    incr climbs
  }
  puts [format "post_cts: %s behind %s, fed from %s, %d levels above leaf %s %.1f um away, %+.1f ps from the mean register arrival" \
    $pin_name [$gate getName] [[[$gate findITerm CLK] getNet] getName] [expr {$climbs + 1}] $leaf $distance $late]
}

# Feed a gate higher again where its macro's read data are short of setup
# slack and its inputs are not. The refiner's register files read into a
# ripple-carry adder, and with the SRAM delays scaled for the slow corner
# their read data missed setup at SS by 71 ps on r22's layout, while their
# inputs kept 150 ps or more. A level is climbed only while the read data
# keep at least 60 ps of hold slack.
proc post_cts_macro_slacks {macro_name} {
  set read_setup 1e30
  set read_hold 1e30
  set input_setup 1e30
  foreach pin [get_pins $macro_name/*] {
    set direction [get_property $pin direction]
    if {[regexp {clk$} [get_property $pin lib_pin_name]]} {
      continue
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
      continue
    }
    if {$direction eq "output"} {
      set read_setup [expr {min($read_setup, $setup)}]
      set read_hold [expr {min($read_hold, $hold)}]
    } elseif {$direction eq "input"} {
      set input_setup [expr {min($input_setup, $setup)}]
    }
  }
  return [list $read_setup $read_hold $input_setup]
}
foreach entry $gate_pins {
  lassign $entry gate pin_name
  lassign [split $pin_name /] macro_name clock_pin
  if {$clock_pin eq "wclk"} {
    continue
  }
  lassign [post_cts_macro_slacks $macro_name] read_setup read_hold input_setup
  set before $read_setup
  set climbs 0
  while {$read_setup < 40.0 && $input_setup - $read_setup > 40.0 && $read_hold > 60.0 && $climbs < 4} {
    set parent [[$gate findITerm CLK] getNet]
    set above [$parent getFirstOutput]
    if {$above eq "NULL" || [$parent getName] eq $::clock_core_net || ![regexp {^BUF} [[[$above getInst] getMaster] getName]]} {
      break
    }
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [[[$above getInst] findITerm A] getNet]
    estimate_parasitics -placement
    lassign [post_cts_macro_slacks $macro_name] read_setup read_hold input_setup
    incr climbs
  }
  if {$climbs} {
    puts [format "post_cts: %s fed %d levels higher for its read data, setup slack %+.1f to %+.1f ps, inputs %+.1f ps, read hold %+.1f ps" \
      [$gate getName] $climbs $before $read_setup $input_setup $read_hold]
  }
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
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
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
