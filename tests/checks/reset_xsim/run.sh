#!/usr/bin/env bash
# Reset simulation on bad RTL

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${RESET_TEST_WORK:-build/simchecks/reset_bad}
mkdir -p "$work"

run_check() {
  tclsh "$root/scripts/reset_xsim.tcl" > "$1" 2>&1
}

# Run the check on the RTL as it is
echo "bad inputs: checking the RTL as it is"
if ! RESET_WORK=$work/good run_check "$work/good.log"; then
  grep "^reset_xsim: FAIL" "$work/good.log"
  echo "bad inputs: FAIL, the check does not pass on the RTL as it is (see $work/good.log)"
  exit 1
fi
grep "items pass" "$work/good.log"

# damage, item that must turn from pass to fail, and what it must report
cases="
markers run/unknown_start unknown control output
strength run/unknown_start read response with unknown bits
"

caught=0
missed=0
while read -r damage item expected; do
  [ -z "$damage" ] && continue
  log=$work/$damage
  echo "bad inputs: $damage"
  if ! tclsh "$here/damage.tcl" "$damage" "$root" "$log.rtl" > "$log.damage.log" 2>&1; then
    echo "bad input $damage: FAIL, the damage could not be made (see $log.damage.log)"
    missed=$((missed + 1))
    continue
  fi
  cat "$log.damage.log"
  RESET_RTL_COPY=$log.rtl RESET_WORK=$log run_check "$log.bad.log"
  status=$?
  if ! grep -q "^reset_xsim: PASS $item:" "$work/good.log"; then
    echo "bad input $damage: FAIL, $item does not pass on the RTL as it is"
    missed=$((missed + 1))
  elif [ $status -ne 0 ] && grep -q "^reset_xsim: FAIL $item: .*$expected" "$log.bad.log"; then
    echo "bad input $damage: PASS, the check exits $status and reports:"
    grep -m1 "^reset_xsim: FAIL $item:" "$log.bad.log" | cut -c1-240
    caught=$((caught + 1))
  else
    echo "bad input $damage: FAIL, the check exits $status without failing $item on \"$expected\" (see $log.bad.log)"
    missed=$((missed + 1))
  fi
done <<< "$cases"

echo "bad inputs: $caught caught, $missed missed"
[ $missed -eq 0 ]
