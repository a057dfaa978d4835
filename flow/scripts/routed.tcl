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

# Stop before detailed routing while any gcell edge overflows. The router
# writes its last congestion report only where overflow is left, and the
# make target removes old reports before the stage.
set congestion [file join $::env(REPORTS_DIR) congestion_post_recover_power.rpt]
set overflow 0
if {[file exists $congestion]} {
  set handle [open $congestion]
  set overflow [llength [regexp -all -inline -line {^violation type:} [read $handle]]]
  close $handle
}
puts "routed: $overflow congested gcell edges left after global routing"
if {$overflow > 0} {
  error "routed: global routing left $overflow congested gcell edges (see $congestion), so detailed routing is not started"
}
