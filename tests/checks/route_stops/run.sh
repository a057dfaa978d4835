#!/usr/bin/env bash
# Routing stops on bad inputs

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$here/../../..
cases=$root/tests/cases/route_stops
work=${ROUTE_TEST_WORK:-build/checks/route_stops}
openroad=${OPENROAD:-openroad}
failed=0

# Run one stop script: name, script, expected result, congestion report
run_case() {
  local name=$1 script=$2 expect=$3 report=${4:-}
  local reports=$work/$name
  rm -rf "$reports"
  mkdir -p "$reports"
  if [ -n "$report" ]; then
    cp "$report" "$reports/congestion_post_recover_power.rpt"
    cp "$report" "$reports/congestion_final.rpt"
  fi
  REPORTS_DIR=$reports STOP_SCRIPT=$root/flow/scripts/$script STUB_VIOLATIONS=${VIOLATIONS:-0} \
    "$openroad" -no_splash -no_init -exit "$here/stubs.tcl" > "$reports/stop.log" 2>&1
  local status=$?
  local result=passed
  [ $status -ne 0 ] && result=stopped
  if [ "$result" = "$expect" ]; then
    echo "route stops: PASS $name, $result: $(grep -m1 '^stop:' "$reports/stop.log")"
  else
    echo "route stops: FAIL $name, $result where $expect was expected (see $reports/stop.log)"
    failed=$((failed + 1))
  fi
}

run_case converged routed.tcl passed
run_case one_track routed.tcl passed "$cases/one_track.rpt"
run_case two_tracks routed.tcl stopped "$cases/two_tracks.rpt"
run_case three_tracks routed.tcl stopped "$cases/three_tracks.rpt"
run_case no_figure routed.tcl stopped "$cases/no_figure.rpt"
VIOLATIONS=0 run_case clean detail_routed.tcl passed
VIOLATIONS=3 run_case violations detail_routed.tcl stopped

echo "route stops: $failed failed"
[ $failed -eq 0 ]
