# Placement repair and reports

# Repair setup before the clock tree, with ideal clocks, and legalize again.
# Hold waits for the tree.
repair_timing_helper -setup

# Swap SLVT back down to 10 ps of slack, so that the clock tree stage
# starts with the same margin
set ::vt_floor_limit 10.0
source [file join [file dirname [info script]] vt_recovery.tcl]
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] unit_cells.tcl]

# Join the supply pins of the cells that scan stitching and repair added,
# then stop on an unconnected supply or an illegal macro
global_connect
source [file join [file dirname [info script]] layout_legal.tcl]

# Report the worst setup paths at SS and hold at both corners
set report [file join $::env(REPORTS_DIR) 3_place_paths.txt]
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap input_pins} -digits 1 > $report
report_checks -corner slow -path_delay max -group_path_count 200 -format end -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
puts "placed: worst paths written to $report"

# Write the placement as DEF for pictures and early sign-off
write_def [file join $::env(RESULTS_DIR) 3_place.def]
