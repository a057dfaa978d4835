# Clock skew and insertion delay

set check_name check_clock_tree
source [file join [file dirname [info script]] check_common.tcl]

# Read one corner's libraries and the layout
if {![info exists ::env(CHECK_CORNER)] || $::env(CHECK_CORNER) eq ""} {
  check_fail input "CHECK_CORNER is not set"
  check_finish
}
set corner $::env(CHECK_CORNER)
foreach lib [check_input CHECK_LIBS] {
  read_liberty $lib
}
foreach lef [check_input CHECK_LEFS] {
  read_lef $lef
}
read_def [check_input CHECK_DEF]

# Time the built tree in the functional mode at this corner
set ::clock_tree_built 1
set ::sdc_corner $corner
read_sdc [check_input CHECK_SDC]
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef [check_input CHECK_SPEF]
  check_note "$corner: wires from $::env(CHECK_SPEF)"
} else {
  source [check_input CHECK_RC]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  check_note "$corner: wires estimated from the placement, clock wires on M5"
}
set period [get_property [get_clocks clk] period]
set bound [expr {max(0.05 * $period, 30.0)}]

# Sort the clock pins into registers and macros
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_names [string map {\\ {}} [$inst getName]] 1
  }
}
set registers {}
set macros {}
foreach pin [all_registers -clock_pins] {
  if {[dict exists $macro_names [get_full_name [get_cells -of_objects $pin]]]} {
    lappend macros $pin
  } else {
    lappend registers $pin
  }
}

# Find the port registers: those that an input reaches or that reach an
# output. clk is the clock, and scan_en reaches every flop.
set inputs [get_ports -filter "direction == input" {in_* out_* rst_n scan_in*}]
set outputs [get_ports -filter "direction == output" *]
set port_cells {}
foreach cell [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
    [get_fanin -to $outputs -flat -startpoints_only -only_cells]] {
  if {![dict exists $macro_names [get_full_name $cell]]} {
    dict set port_cells [get_full_name $cell] 1
  }
}
set ports {}
foreach pin $registers {
  if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
    lappend ports $pin
  }
}

# Find the interpolator's vertical taps and the registers of its vertical
# filters, which have a branch of their own
set vertical {}
foreach pin $registers {
  set name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
  if {[regexp {^u_interpolator\.(vertical_taps\[|g_vertical\[\d+\]\.u_filter\.)} $name]} {
    lappend vertical $pin
  }
}

# Take each clock pin's rising arrival, late and early
proc arrivals {pins} {
  set late {}
  set early {}
  foreach pin $pins {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  return [list $late $early]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max([llength $values], 1)}]
}

# Report each group against the mean arrival at the registers
lassign [arrivals $registers] register_late register_early
set mean_late [mean $register_late]
set mean_early [mean $register_early]
check_note [format "%s: period %.1f ps, mean register arrival %.1f ps late, %.1f ps early" \
  $corner $period $mean_late $mean_early]
check_note [format "%-16s %6s %10s %10s %10s %12s" group pins "least" "most" skew "off mean"]
set unclocked 0
foreach group {registers macros ports vertical} {
  set pins [set $group]
  if {![llength $pins]} {
    check_fail $group "$corner: no clock pins found"
    continue
  }
  lassign [arrivals $pins] late early
  foreach value [concat $late $early] {
    if {![string is double -strict $value] || abs($value) > 1e9} {
      incr unclocked
    }
  }
  set least [tcl::mathfunc::min {*}$early]
  set most [tcl::mathfunc::max {*}$late]
  set off 0.0
  set worst ""
  foreach pin $pins value_late $late value_early $early {
    foreach distance [list [expr {$value_late - $mean_late}] [expr {$value_early - $mean_early}]] {
      if {abs($distance) > abs($off)} {
        set off $distance
        set worst [get_full_name $pin]
      }
    }
  }
  check_note [format "%-16s %6d %10.1f %10.1f %10.1f %+12.1f" $group [llength $pins] $least $most \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] $off]
  dict set worst_of $group [list $off $worst]
  dict set skew_of $group [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
}
if {$unclocked} {
  check_fail clocked "$corner: $unclocked clock pin arrivals are missing"
} else {
  check_pass clocked "$corner: every register and macro clock pin has an arrival"
}

# Hold the port registers within the sign-off bound of the mean
if {[dict exists $worst_of ports]} {
  lassign [dict get $worst_of ports] off worst
  check_expect port_registers [expr {abs($off) <= $bound}] [format \
    "%s: %d port registers, worst %+.1f ps from the mean at %s, bound %.1f ps" \
    $corner [llength $ports] $off $worst $bound]
}

# Hold the skew within the vertical group to the tree builder's bound
set vertical_bound 20.0
if {[dict exists $skew_of vertical]} {
  check_expect vertical_skew [expr {[dict get $skew_of vertical] <= $vertical_bound}] [format \
    "%s: %d vertical tap and filter registers, skew %.1f ps, bound %.1f ps" \
    $corner [llength $vertical] [dict get $skew_of vertical] $vertical_bound]
}
check_finish
