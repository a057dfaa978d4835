# Scan links in the shift mode

set check_name report_shift_links
source [file join [file dirname [info script]] check_common.tcl]

if {![info exists ::env(SHIFT_CORNER)] || $::env(SHIFT_CORNER) eq ""} {
  check_fail input "SHIFT_CORNER is not set"
  check_finish
}
set corner $::env(SHIFT_CORNER)

# Read one corner's libraries and the routed layout
foreach lib [check_input SHIFT_LIBS] {
  read_liberty $lib
}
foreach lef [check_input CHECK_LEFS] {
  read_lef $lef
}
set def_file [check_input SHIFT_DEF]
read_def $def_file
set block [ord::get_db_block]
check_note "$corner: read $def_file, [llength [$block getInsts]] instances"

# Read the parasitics ahead of the constraints, so that the port budgets'
# reference register is found on the extracted wires
set spef [check_input SHIFT_SPEF]
read_spef $spef
check_note "$corner: wires from $spef"
set sdc [check_input SHIFT_SDC]
set ::clock_tree_built 1
set ::sdc_corner $corner
read_sdc $sdc
set_propagated_clock [all_clocks]
check_note "$corner: constraints from $sdc, [llength [all_clocks]] clocks"
if {[llength [all_clocks]] == 0} {
  check_fail clocks "$sdc defines no clock"
  check_finish
}

# Time the whole block
set setup [worst_slack -max]
set hold [worst_slack -min]
check_note [format "%s: worst shift setup slack %.1f ps, hold slack %.1f ps" $corner $setup $hold]

# Sort the cells into flip-flops, clock gates and macros
set spares 0
set flops {}
set gates {}
set macros {}
set unmodelled {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  dict set cell_of $inst $cell
  set master [[$inst getMaster] getName]
  if {[$cell liberty_cell] eq "NULL" && ![check_is_physical $master]} {
    dict set unmodelled $master 1
  }
  if {[check_is_scan_flop $master]} {
    if {[check_is_spare_flop $inst]} {
      incr spares
    } else {
      lappend flops $inst
    }
  } elseif {[string match ICG* $master]} {
    lappend gates $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check_expect models [expr {[dict size $unmodelled] == 0}] \
  "[dict size $unmodelled] masters of the layout have no timing model [lrange [dict keys $unmodelled] 0 4]"
check_note "$corner: [llength $flops] scan flip-flops, $spares spare flip-flops left out, [llength $gates] clock gates,\
  [llength $macros] macros"

# Find the gated flip-flops: the clock net traced back through buffers and
# inverters ends on a clock gate's GCLK
set gate_of {}
set untraced {}
foreach inst $flops {
  set clock [$inst findITerm CLK]
  set source [expr {$clock eq "NULL" || [$clock getNet] eq "NULL" ? {} : [check_source [$clock getNet]]}]
  lassign $source kind object
  if {$source eq {port clk}} {
    dict set gate_of [$inst getName] ""
  } elseif {$kind eq "pin" && [string match ICG* [[[$object getInst] getMaster] getName]] && [[$object getMTerm] getName] eq "GCLK"} {
    dict set gate_of [$inst getName] [[$object getInst] getName]
  } else {
    lappend untraced [$inst getName]
  }
}
set gated [llength [lsearch -all -not -exact [dict values $gate_of] ""]]
check_note "$corner: $gated flip-flops behind clock gates, [expr {[dict size $gate_of] - $gated}] on the ungated tree"
check_expect clock_traced [expr {[llength $untraced] == 0}] \
  "[llength $untraced] flip-flops whose clock reaches neither clk nor a clock gate [lrange $untraced 0 2]"

proc sta_pin {inst name} {
  global cell_of
  set pin [[dict get $cell_of $inst] find_pin $name]
  return [expr {$pin eq "NULL" ? "" : $pin}]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc timed {pin} {
  return [expr {[finite [get_property $pin slack_max]] && [finite [get_property $pin slack_min]]}]
}

proc constant {pin} {
  return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}

# Count the clock pins that see no rising clock edge
set unclocked {}
foreach inst [concat $flops $gates $macros] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![string match -nocase *CLK* [$mterm getName]]} {
      continue
    }
    set pin [sta_pin $inst [$mterm getName]]
    if {$pin eq "" || [get_property $pin arrival_max_rise] eq "-INF" || [get_property $pin arrival_max_rise] eq "INF"} {
      lappend unclocked "[$inst getName]/[$mterm getName]"
    }
  }
}
check_expect clocked [expr {[llength $unclocked] == 0}] \
  "[llength $unclocked] clock pins of flip-flops, clock gates and macros see no rising edge [lrange $unclocked 0 1]"

# Count the endpoints that OpenSTA finds unconstrained, and the register
# inputs that carry no timed setup check. OpenSTA counts an input with a
# check arc as constrained even when its clock pin sees no edge.
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
set listed 0
if {[string trim $report] ne "" && ![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $report -> listed]} {
  check_fail unconstrained_report "check_setup printed a report that can't be read: [string range $report 0 200]"
}
set untimed {}
set inputs 0
set enable_pins 0
foreach inst [concat $flops $gates $macros] {
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match -nocase *CLK* $name]} {
      continue
    }
    set pin [sta_pin $inst $name]
    if {$pin eq ""} {
      lappend untimed "[$inst getName]/$name (no timing pin)"
      continue
    }
    if {[constant $pin]} {
      continue
    }
    incr inputs
    if {$name eq "SE"} {
      incr enable_pins
    }
    if {![finite [get_property $pin slack_max]]} {
      lappend untimed "[$inst getName]/$name"
    }
  }
}
check_note "$corner: check_setup finds $listed unconstrained endpoints, and [llength $untimed] of $inputs register,\
  clock gate and macro inputs carry no timed setup check"
foreach pin [lrange $untimed 0 4] {
  check_note "$corner: untimed $pin"
}
check_expect unconstrained [expr {$listed == 0 && [llength $untimed] == 0}] \
  "$listed unconstrained endpoints by check_setup and [llength $untimed] untimed inputs in the shift mode"

# Time each scan link: the SI pin of every chained flip-flop, launched from
# the flip-flop or port found back through buffers and inverters
set links 0
set timed_links 0
set untimed_links {}
set classes {ungated one_gated same_gate two_gates}
foreach class $classes {
  dict set class_count $class 0
  dict set class_setup $class 1e30
  dict set class_hold $class 1e30
}
set worst_gated_hold 1e30
set worst_gated_pin ""
foreach inst $flops {
  set iterm [$inst findITerm SI]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    lappend untimed_links "[$inst getName]/SI (unconnected)"
    continue
  }
  set pin [sta_pin $inst SI]
  incr links
  if {$pin eq "" || [constant $pin] || ![timed $pin]} {
    lappend untimed_links "[$inst getName]/SI"
    continue
  }
  incr timed_links
  set capture [dict get $gate_of [$inst getName]]
  lassign [check_source [$iterm getNet]] kind object
  set launch ""
  if {$kind eq "pin" && [dict exists $gate_of [[$object getInst] getName]]} {
    set launch [dict get $gate_of [[$object getInst] getName]]
  }
  if {$launch eq "" && $capture eq ""} {
    set class ungated
  } elseif {$launch eq "" || $capture eq ""} {
    set class one_gated
  } elseif {$launch eq $capture} {
    set class same_gate
  } else {
    set class two_gates
  }
  set late [get_property $pin slack_max]
  set early [get_property $pin slack_min]
  dict incr class_count $class
  dict set class_setup $class [expr {min([dict get $class_setup $class], $late)}]
  dict set class_hold $class [expr {min([dict get $class_hold $class], $early)}]
  if {$class ne "ungated" && $early < $worst_gated_hold} {
    set worst_gated_hold $early
    set worst_gated_pin $pin
  }
}

# Report the links by the clock gates of their two flip-flops
check_note [format "%s: %-10s %6s %11s %11s" $corner class links "setup (ps)" "hold (ps)"]
foreach class $classes {
  set count [dict get $class_count $class]
  if {$count} {
    check_note [format "%s: %-10s %6d %11.1f %11.1f" $corner $class $count [dict get $class_setup $class] [dict get $class_hold $class]]
  } else {
    check_note [format "%s: %-10s %6d %11s %11s" $corner $class 0 - -]
  }
}
check_note "$corner: $timed_links of $links scan links timed for setup and hold, [llength $flops] scan flip-flops"
foreach link [lrange $untimed_links 0 4] {
  check_note "$corner: untimed link $link"
}
check_expect scan_links [expr {$links > 0 && $links == [llength $flops] && $timed_links == $links}] \
  "$timed_links of $links scan links timed, [llength $flops] scan flip-flops"

# Time scan_en's own transitions. A constant port starts no timed path.
# Each search frees the paths of the one before, so the slack is read at once.
set enable [get_ports -quiet scan_en]
set enable_setup ""
set enable_hold ""
if {[llength $enable] == 1} {
  set paths [find_timing_paths -from $enable -path_delay max]
  if {[llength $paths]} {
    set enable_setup [expr {[[lindex $paths 0] slack] * 1e12}]
  }
  set paths [find_timing_paths -from $enable -path_delay min]
  if {[llength $paths]} {
    set enable_hold [expr {[[lindex $paths 0] slack] * 1e12}]
  }
}
check_expect scan_enable [expr {$enable_setup ne "" && $enable_hold ne ""}] \
  [expr {$enable_setup ne "" && $enable_hold ne "" ? [format "scan_en timed into %d SE pins, setup %.1f ps, hold %.1f ps" $enable_pins $enable_setup $enable_hold]
    : "scan_en is constant or reaches no timed check"}]

# Show the worst hold path of a link with a gated flip-flop
if {$worst_gated_pin eq ""} {
  check_fail gated_link "no timed scan link has a flip-flop behind a clock gate"
} else {
  check_note [format "%s: worst shift hold of a link through a gated flip-flop %.1f ps at %s" \
    $corner $worst_gated_hold [get_full_name $worst_gated_pin]]
  report_checks -path_delay min -to $worst_gated_pin -format full_clock_expanded -fields {fanout} -digits 1
}

check_expect setup [expr {$setup >= 0}] [format "worst shift setup slack %.1f ps" $setup]
check_expect hold [expr {$hold >= 0}] [format "worst shift hold slack %.1f ps" $hold]
check_finish
