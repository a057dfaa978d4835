# Router stand-ins for the stop tests

proc global_route {args} {}
proc estimate_parasitics {args} {}
proc report_checks {args} {}
proc report_tns {args} {}
proc report_worst_slack {args} {}
proc detailed_route_num_drvs {} {
  return $::env(STUB_VIOLATIONS)
}

# Database stand-in with no nets, for the detailed route check
namespace eval ord {
  proc get_db_block {} {
    return stub_block
  }
}
proc stub_block {method args} {
  switch -- $method {
    getDbUnitsPerMicron {return 1000}
    findNet - findInst {return NULL}
    default {error "stub_block: no method $method"}
  }
}

if {[catch {source $::env(STOP_SCRIPT)} message]} {
  puts "stop: $message"
  exit 1
}
puts "stop: passed"
