#!/usr/bin/env bash
# Scan shift check on bad netlists

set -u
here=$(cd "$(dirname "$0")" && pwd)
check=$here/../../../scripts/scan_shift_sim.tcl
work=${SCAN_TEST_WORK:-build/simchecks/scan_bad}
openroad=${OPENROAD:-openroad}
position=${DAMAGE_POSITION:-700}
mkdir -p "$work"

run_check() {
  "$openroad" -no_splash -no_init -exit "$check" 2>&1 | grep -v '^\[INFO ODB' > "$1"
  return "${PIPESTATUS[0]}"
}

# Run the check on the good layout, which also writes the netlist to damage
echo "bad inputs: checking the good layout ${SCAN_DEF:-(SCAN_DEF not set)}"
if ! SCAN_WORK=$work/good run_check "$work/good.log"; then
  grep "^scan_shift_sim: FAIL" "$work/good.log"
  echo "bad inputs: FAIL, the check does not pass on the good layout (see $work/good.log)"
  exit 1
fi
grep "items pass" "$work/good.log"

# damage, then the items that must turn from pass to fail
cases="
cut chain/5
swap chain/3 chain/9
enable chain/12
"

# Run the cases one after another, since each simulation takes four threads
caught=0
missed=0
while read -r damage items; do
  [ -z "$damage" ] && continue
  log=$work/$damage
  echo "bad inputs: $damage, on a copy of $work/good/netlist.v"
  if ! DAMAGE_KIND=$damage DAMAGE_POSITION=$position DAMAGE_IN=$work/good/netlist.v DAMAGE_OUT=$log.v \
      "$openroad" -no_splash -no_init -exit "$here/damage.tcl" > "$log.damage.log" 2>&1; then
    echo "bad input $damage: FAIL, the damage could not be made (see $log.damage.log)"
    missed=$((missed + 1))
    continue
  fi
  grep "^damage:" "$log.damage.log"
  SCAN_NETLIST=$log.v SCAN_WORK=$log run_check "$log.bad.log"
  status=$?
  rm -f "$log.v"
  unmet=""
  for item in $items; do
    grep -q "^scan_shift_sim: PASS $item:" "$work/good.log" || unmet="$unmet $item (not passing on the good layout)"
    grep -q "^scan_shift_sim: FAIL $item:" "$log.bad.log" || unmet="$unmet $item"
  done
  if [ $status -ne 0 ] && [ -z "$unmet" ]; then
    echo "bad input $damage: PASS, the check exits $status and reports:"
    for item in $items; do
      grep -m1 "^scan_shift_sim: FAIL $item:" "$log.bad.log"
    done
    caught=$((caught + 1))
  else
    echo "bad input $damage: FAIL, the check exits $status without failing$unmet (see $log.bad.log)"
    missed=$((missed + 1))
  fi
done <<< "$cases"

echo "bad inputs: $caught caught, $missed missed"
[ $missed -eq 0 ]
