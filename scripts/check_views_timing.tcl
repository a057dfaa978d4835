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

# Count every port from the clock edge at clk, with no uncertainty, as the
# models do
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set_clock_uncertainty 0 $clock
set all_in [lsort [lmap port [all_inputs -no_clocks] {get_full_name $port}]]
set all_out [lsort [lmap port [all_outputs] {get_full_name $port}]]
set_input_delay 0 -clock $clock [all_inputs -no_clocks]
set_output_delay 0 -clock $clock [all_outputs]
foreach pin [concat $inputs $outputs] {
  if {$pin ni $all_in && $pin ni $all_out} {
    views_fail "$pin, named for the table, is not a port"
  }
}

proc worst_end_of {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [lindex $ends 0]
}

proc worst_slack_of {args} {
  set end [worst_end_of {*}$args]
  if {$end eq ""} {
    return ""
  }
  return [get_property $end slack]
}

# Take the setup of an input's registers behind a path delay exception.
# The model writer times the register's own check there, as a setup arc
# can't carry a bound such as rst_n's set_max_delay.
proc input_setup_slack {pin} {
  set end [worst_end_of -from [get_ports $pin] -path_delay max]
  if {$end ne "" && [$end is_path_delay]} {
    views_note "$pin: its path delay exception is left out of the setup figure, as the model writer leaves it out"
    unset_path_exceptions -setup -from [get_ports $pin]
    set end [worst_end_of -from [get_ports $pin] -path_delay max]
    if {$end ne "" && [$end is_path_delay]} {
      views_fail "$pin keeps a path delay exception after it was unset"
    }
  }
  return [expr {$end eq "" ? "" : [get_property $end slack]}]
}

# Setup and hold of every input and the clock-to-output delay of every
# output, without the constraints' derates as the model writer leaves them
# out, and for the ports of the table with them too. A port with no timed
# path is written as "-", and the model must then have no arc for it.
proc port_rows {derate inputs outputs} {
  global period
  set rows {}
  foreach pin $inputs {
    set setup [input_setup_slack $pin]
    set hold [worst_slack_of -from [get_ports $pin] -path_delay min]
    lappend rows [list $pin setup $derate [expr {$setup eq "" ? "-" : $period - $setup}]]
    lappend rows [list $pin hold $derate [expr {$hold eq "" ? "-" : -$hold}]]
  }
  foreach pin $outputs {
    set late [worst_slack_of -to [get_ports $pin] -path_delay max]
    set early [worst_slack_of -to [get_ports $pin] -path_delay min]
    lappend rows [list $pin late $derate [expr {$late eq "" ? "-" : $period - $late}]]
    lappend rows [list $pin early $derate [expr {$early eq "" ? "-" : $early}]]
  }
  return $rows
}
set rows [port_rows ocv $inputs $outputs]
unset_timing_derate
set rows [concat $rows [port_rows none $all_in $all_out]]
foreach pin [concat $inputs $outputs] {
  if {[lsearch -exact -index 3 [lsearch -all -inline -exact -index 0 $rows $pin] -] >= 0} {
    views_fail "no timed path from or to $pin, named for the table"
  }
}
set timed [llength [lsearch -all -inline -not -exact -index 3 [lsearch -all -inline -exact -index 2 $rows none] -]]
views_note "$timed figures of [llength $all_in] inputs and [llength $all_out] outputs timed, [llength [concat $inputs $outputs]] ports also with derates"

# Write the table
set partial [views_partial_name $table_file]
set text "# Flat timing at $corner, written by scripts/check_views_timing.tcl, $parasitics\n"
append text "pin\tfigure\tderate\tps\n"
foreach row $rows {
  lassign $row pin figure derate value
  append text [format "%s\t%s\t%s\t%s\n" $pin $figure $derate [expr {$value eq "-" ? "-" : [format %.2f $value]}]]
}
views_write_text $partial $text
views_publish $partial $table_file "[llength $all_in] inputs and [llength $all_out] outputs"
