# Timing of a metal revision's new logic

set check_name check_eco_paths
source [file join [file dirname [info script]] check_common.tcl]

# Read one corner's libraries, the patched layout and its parasitics
foreach name {CHECK_CORNER CHECK_MODE CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_fail input "$name is not set"
    check_finish
  }
}
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
foreach lib [check_input CHECK_LIBS] {
  read_liberty $lib
}
foreach lef [check_input CHECK_LEFS] {
  read_lef $lef
}
read_def [check_input CHECK_DEF]
set ::clock_tree_built 1
set ::sdc_corner $corner
read_sdc [check_input CHECK_SDC]
set_propagated_clock [all_clocks]
read_spef [check_input CHECK_SPEF]
check_note "$corner $mode: wires from $::env(CHECK_SPEF)"

# Collect the new nets and every reconnected input from the ECO's list
set nets {}
set pins {}
set spares 0
set ties {}
set changes [open [check_input CHECK_ECO_CHANGES]]
set number 0
while {[gets $changes line] >= 0} {
  incr number
  set words [split [string trim $line]]
  switch [lindex $words 0] {
    spare { incr spares }
    net { lappend nets [lindex $words 1] }
    pin { lappend pins "[lindex $words 1]/[lindex $words 2]" }
    tie { lappend ties "[lindex $words 1]=[lindex $words 2]" }
    default {
      close $changes
      check_fail eco_changes "line $number of $::env(CHECK_ECO_CHANGES) is neither spare, net, pin nor tie: $line"
      check_finish
    }
  }
}
close $changes
set pins [lsort -unique $pins]

# A revision that only moves metal revision bits between their tie cells
# adds no net and reconnects no input: the bits are constants, so no new
# path exists to time, and the check says so. Any other list must name new
# nets or reconnected inputs (a revision that only moves or swaps inputs
# adds no net), and an empty list fails.
if {[llength $nets] == 0 && [llength $pins] == 0 && $spares == 0 && [llength $ties] > 0} {
  set out [open $::env(CHECK_REPORT) w]
  puts $out "New logic of the metal revision at $corner in mode $mode: none, tie rewiring only ([join $ties {, }])"
  close $out
  check_pass eco_paths "no new timing path: the revision only moves metal revision bits to their other tie cells ([join $ties {, }]), which are constants; no new net and no reconnected input to time"
  check_finish
}
if {[llength $nets] == 0 && [llength $pins] == 0} {
  check_fail eco_changes "$::env(CHECK_ECO_CHANGES) lists [llength $nets] new nets and [llength $pins] reconnected pins"
  check_finish
}
check_note "$spares spares, [llength $nets] new nets, [llength $pins] reconnected inputs, [llength $ties] tie bits"

# Find every path through a new net or into a reconnected input
set net_objects {}
set pin_objects {}
if {[llength $nets] > 0} {
  set net_objects [get_nets $nets]
}
if {[llength $pins] > 0} {
  set pin_objects [get_pins $pins]
}
if {[llength $net_objects] != [llength $nets] || [llength $pin_objects] != [llength $pins]} {
  check_fail eco_objects "found [llength $net_objects] of [llength $nets] new nets and [llength $pin_objects] of [llength $pins] inputs in the layout"
  check_finish
}
set searches {}
if {[llength $net_objects] > 0} {
  lappend searches [list -through $net_objects]
}
if {[llength $pin_objects] > 0} {
  lappend searches [list -to $pin_objects]
}

# Take the worst path of a search as {slack start end}. A search frees the
# paths of the one before, so each is read at once.
proc worst_path {kind args} {
  set worst {}
  foreach search $args {
    set paths [find_timing_paths {*}$search -path_delay $kind -sort_by_slack -group_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq {} || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  return $worst
}

# Judge setup and hold, with the flow's hold margin at the fast corner
set settings [check_input CHECK_CONFIG]
set hold_margin [check_setting $settings HOLD_SLACK_MARGIN]
if {![string is double -strict $hold_margin]} {
  check_fail hold_margin "HOLD_SLACK_MARGIN is '$hold_margin' in $settings, not a figure"
  check_finish
}
set margin [expr {$corner eq "FF" ? $hold_margin : 0.0}]
set report $::env(CHECK_REPORT)
set out [open $report w]
puts $out "New logic of the metal revision at $corner in mode $mode"
close $out
foreach {kind limit item} [list max 0.0 setup min $margin hold] {
  set worst [worst_path $kind {*}$searches]
  if {$worst eq {}} {
    check_fail eco_$item "no $item path through the new logic is timed"
    continue
  }
  lassign $worst slack start end
  check_expect eco_$item [expr {$slack >= $limit}] \
    [format "worst %s slack of the new logic %.1f ps (at least %.1f), %s to %s" $item $slack $limit $start $end]
  foreach search $searches {
    report_checks {*}$search -path_delay $kind -fields {slew cap} -digits 1 >> $report
  }
}
check_note "paths written to $report"
check_finish
