# Flat timing of the routed block at the ports, for the views check

set views_name check_views_timing
source [file join [file dirname [info script]] views_common.tcl]

set corner [views_setting VIEWS_CORNER]
set views_name "check_views_timing $corner"
set table_file [views_setting VIEWS_TABLE]
set inputs [views_setting VIEWS_CHECK_INPUTS]
set outputs [views_setting VIEWS_CHECK_OUTPUTS]

# Read this corner alone, as the model writer did
set block [views_read_corner]
set work [views_setting VIEWS_WORK]
set timing_sdc [views_timing_sdc [views_input VIEWS_SDC] [file join $work check_$corner.sdc] 1]

# Leave out the port budgets, so that each port checked counts from the
# clock edge at clk alone, as in the model
set kept ""
set removed 0
foreach line [split [views_read_text $timing_sdc] \n] {
  if {[regexp {^\s*set_(input|output)_delay\M.*\$outside} $line]} {
    incr removed
    continue
  }
  append kept $line\n
}
if {$removed == 0} {
  views_fail "$timing_sdc has no port budget lines to leave out"
}
set flat_sdc [file join $work flat_$corner.sdc]
views_write_text $flat_sdc $kept
views_read_constraints $flat_sdc
set parasitics [views_read_parasitics]
views_note "$removed port budget lines left out, $parasitics"

# Count from the clock edge at clk, with no uncertainty, as the model does
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set_clock_uncertainty 0 $clock
foreach pin $inputs {
  set_input_delay 0 -clock $clock [get_ports $pin]
}
foreach pin $outputs {
  set_output_delay 0 -clock $clock [get_ports $pin]
}

proc worst_slack_of {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

# Setup and hold of inputs and the clock-to-output delay of outputs, with
# the constraints' derates and without them. The model writer leaves the
# derates out.
set rows {}
foreach derate {ocv none} {
  if {$derate eq "none"} {
    unset_timing_derate
  }
  foreach pin $inputs {
    set setup [worst_slack_of -from [get_ports $pin] -path_delay max]
    set hold [worst_slack_of -from [get_ports $pin] -path_delay min]
    if {$setup eq "" || $hold eq ""} {
      views_fail "no timed path from $pin"
    }
    lappend rows [list $pin setup $derate [expr {$period - $setup}]]
    lappend rows [list $pin hold $derate [expr {-$hold}]]
  }
  foreach pin $outputs {
    set late [worst_slack_of -to [get_ports $pin] -path_delay max]
    set early [worst_slack_of -to [get_ports $pin] -path_delay min]
    if {$late eq "" || $early eq ""} {
      views_fail "no timed path to $pin"
    }
    lappend rows [list $pin late $derate [expr {$period - $late}]]
    lappend rows [list $pin early $derate $early]
  }
}

# Write the table
set partial [views_partial_name $table_file]
set text "# Flat timing at $corner, written by scripts/check_views_timing.tcl, $parasitics\n"
append text "pin\tfigure\tderate\tps\n"
foreach row $rows {
  lassign $row pin figure derate value
  append text [format "%s\t%s\t%s\t%.2f\n" $pin $figure $derate $value]
}
views_write_text $partial $text
views_publish $partial $table_file "[llength $inputs] inputs and [llength $outputs] outputs"
