# Global route reports

# The repairs after the first global route add buffers and route their nets
# incrementally, without the router's congestion passes, and a few gcell
# edges are left one track over. Route the repaired netlist once more in
# full while any overflow is left.
proc routed_overflow {report} {
  set edges 0
  set worst 0
  if {[file exists $report]} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set edges [llength [regexp -all -inline -line {^violation type:} $text]]
    foreach {match tracks} [regexp -all -inline {congestion:(\d+)} $text] {
      set worst [expr {max($worst, $tracks)}]
    }
    if {$edges > 0 && $worst == 0} {
      error "routed: no overflow figure in $report"
    }
  }
  return [list $edges $worst]
}
set congestion [file join $::env(REPORTS_DIR) congestion_post_recover_power.rpt]
lassign [routed_overflow $congestion] overflow worst
puts "routed: $overflow congested gcell edges left after the repairs"
if {$overflow > 0} {
  set congestion [file join $::env(REPORTS_DIR) congestion_final.rpt]
  global_route -congestion_report_file $congestion -congestion_iterations 100 -verbose
  estimate_parasitics -global_routing
  lassign [routed_overflow $congestion] overflow worst
  puts "routed: $overflow congested gcell edges left after routing the repaired netlist again, $worst tracks over at most"
}

# Report the worst setup paths at SS and hold at both corners on the
# global routes
set report [file join $::env(REPORTS_DIR) 5_global_route_paths.txt]
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > $report
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
puts "routed: worst paths on the global routes written to $report"

# Stop before detailed routing where an edge is two tracks or more over.
# Single-track edges gather at the column boundaries of the interpolator's
# shared columns, and detailed routing cleared them in the closing runs
# r10, r12 and r14. Edges two tracks over came only in trials, and of the
# two that were routed past the stop, t1 left 644 violations. No M5 pair
# stands at a column boundary (pdn.tcl). The stage after it fails on any violation that the router leaves. The router
# writes its congestion report only where overflow is left, and the make
# target removes old reports before the stage.
if {$worst > 1} {
  error "routed: global routing left $overflow congested gcell edges, $worst tracks over at most (see $congestion), so detailed routing is not started"
}
if {$overflow > 0} {
  puts "routed: $overflow gcell edges, $worst tracks over at most, are left to detailed routing"
}
