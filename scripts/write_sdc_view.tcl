# Constraints view of one mode

set views_name views_sdc
source [file join [file dirname [info script]] views_common.tcl]

set mode [views_setting VIEWS_MODE]
set design [views_setting VIEWS_DESIGN]
set sdc_file [file join [views_setting VIEWS_OUT] ${design}_$mode.sdc]
set views_name "views_sdc $mode"

# Time the built tree at SS, where the port budgets find their register
set block [views_read_corner]
set sdc [views_input VIEWS_SDC]
views_read_constraints $sdc
set parasitics [views_read_parasitics]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Find the register that the budgets count from. The constraints ask the
# sign-off helper for it, and the view names it instead.
if {[llength [all_clocks]] != 1 || [info commands at_mean_arrival] eq ""} {
  views_fail "$sdc defines [llength [all_clocks]] clocks or loads no sign-off helper"
}
set clock [get_name [lindex [all_clocks] 0]]
set outside [at_mean_arrival $clock]
if {[set at [lsearch -exact $outside -reference_pin]] < 0} {
  views_fail "the sign-off helper finds no reference register for $clock"
}
set reference [get_full_name [lindex $outside [expr {$at + 1}]]]
set pattern [string map {[ \\[ ] \\]} $reference]
if {[llength [get_pins -quiet $pattern]] != 1 || [get_full_name [get_pins $pattern]] ne $reference} {
  views_fail "the reference register $reference can't be named back"
}
set arrival [mean_clock_arrival $clock]
views_note [format "budgets count from %s, mean clock arrival %.1f ps" $reference $arrival]

# Write the constraints with every sourced file inlined
set text [views_flatten_sdc $sdc $pattern]
set header "# Jaluit-SRE $mode mode, hand-off view\n"
append header "# Written by scripts/write_sdc_view.tcl from constraints/[file tail $sdc] and the\n"
append header "# files it sources. The port budgets count from the register nearest the mean\n"
append header "# clock arrival at SS ([format %.1f $arrival] ps), on the layout of [views_setting VIEWS_RUN_NAME].\n\n"
set partial [views_partial_name $sdc_file]
views_write_text $partial $header$text
foreach line [split $text \n] {
  if {![regexp {^\s*#} $line] && [regexp {\msource\M|/opt/|at_mean_arrival|\[file\M} $line]} {
    views_fail "$sdc_file still names a file or the helper: $line"
  }
}
set clocks [regexp -all -line {^create_clock} $text]
set budgets [regexp -all -line {^set_(input|output)_delay} $text]
if {$clocks != 1 || $budgets == 0} {
  views_fail "$sdc_file holds $clocks clocks and $budgets port delay lines"
}
views_publish $partial $sdc_file "[file tail $sdc] with the sourced files inlined, reference $reference, $parasitics"
