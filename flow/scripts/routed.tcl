# Global route reports

# Report the worst setup paths at SS and hold at both corners on the
# global routes
set report [file join $::env(REPORTS_DIR) 5_global_route_paths.txt]
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > $report
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
puts "routed: worst paths on the global routes written to $report"
