# Router stand-ins for the stop tests

proc global_route {args} {}
proc estimate_parasitics {args} {}
proc report_checks {args} {}
proc report_tns {args} {}
proc report_worst_slack {args} {}
proc detailed_route_num_drvs {} {
  return $::env(STUB_VIOLATIONS)
}

if {[catch {source $::env(STOP_SCRIPT)} message]} {
  puts "stop: $message"
  exit 1
}
puts "stop: passed"
