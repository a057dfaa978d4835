#!/usr/bin/env bash
# Shift link report on the case-analysis shift mode

set -u
here=$(cd "$(dirname "$0")" && pwd)
report=$here/../../../scripts/report_shift_links.tcl
work=${SHIFT_TEST_WORK:-build/checks/shift_links}
openroad=${OPENROAD:-openroad}
mkdir -p "$work"

# The old mode must fail each of these items
items="unconstrained scan_links scan_enable gated_link"

export SHIFT_SDC=$here/../../cases/shift_links/shift_case_analysis.sdc
echo "shift links: report on ${SHIFT_DEF:-(SHIFT_DEF not set)} at ${SHIFT_CORNER:-(SHIFT_CORNER not set)} with $SHIFT_SDC"
"$openroad" -no_splash -no_init -exit "$report" 2>&1 | grep -v '^\[INFO ODB' > "$work/case_analysis.log"
status=${PIPESTATUS[0]}
grep -e "^report_shift_links: FAIL" -e "scan links timed" -e "unconstrained endpoints" "$work/case_analysis.log"

caught=0
missed=0
for item in $items; do
  if [ "$status" -ne 0 ] && grep -q "^report_shift_links: FAIL $item:" "$work/case_analysis.log"; then
    echo "shift links: PASS, the report exits $status and fails $item"
    caught=$((caught + 1))
  else
    echo "shift links: FAIL, the report exits $status without failing $item (see $work/case_analysis.log)"
    missed=$((missed + 1))
  fi
done
echo "shift links: $caught caught, $missed missed"
[ $missed -eq 0 ]
