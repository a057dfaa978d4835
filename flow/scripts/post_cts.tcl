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
# pin that it drives and fed from the net above the nearest leaf, so the
# macro is clocked at the level of the registers around it even where that
# leaf is far away. The smallest gate is too weak for the macro pin.
set flavour [string map {VT {}} [lindex $::env(ASAP7_USE_VT) 0]]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_$flavour]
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
  puts [format "post_cts: %s/%s behind %s, fed from %s beside leaf %s %.1f um away" \
    [[$pin getInst] getName] [[$pin getMTerm] getName] $gate_name [$parent getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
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
