# Constraints view read back on the routed block

set views_name check_views_sdc
source [file join [file dirname [info script]] views_common.tcl]

set mode [views_setting VIEWS_MODE]
set views_name "check_views_sdc $mode"
set table_file [views_setting VIEWS_TABLE]

# Read the view as the SoC would, at SS with the extracted wires
set block [views_read_corner]
set sdc [views_input VIEWS_SDC]
views_read_constraints $sdc
set parasitics [views_read_parasitics]

# Count the endpoints left unconstrained. A name that matches nothing is
# warned of in the log, which the views check reads.
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
puts $report
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $report -> unconstrained
set setup [worst_slack -max]
set hold [worst_slack -min]
views_note [format "worst setup slack %.1f ps, worst hold slack %.1f ps, %d unconstrained endpoints" $setup $hold $unconstrained]

set partial [views_partial_name $table_file]
set text "# [file tail $sdc] read back at SS, written by scripts/check_views_sdc.tcl, $parasitics\n"
append text "mode\tsetup_ps\thold_ps\tunconstrained\n"
append text [format "%s\t%.2f\t%.2f\t%d\n" $mode $setup $hold $unconstrained]
views_write_text $partial $text
views_publish $partial $table_file "worst setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
