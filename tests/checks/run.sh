#!/usr/bin/env bash
# Layout checks on bad inputs

set -u
here=$(cd "$(dirname "$0")" && pwd)
scripts=$here/../../scripts
work=${CHECK_WORK:-build/checks/bad}
openroad=${OPENROAD:-openroad}
jobs=${CHECK_JOBS:-4}
mkdir -p "$work"

# open items must not hide a failure here
export CHECK_PENDING=

# damage, check, item that must turn from pass to fail, and a damage that
# makes the layout pass that item first, where the real one may not
cases="
pin_north floorplan pins_south
pin_swap floorplan pin_order
macro_flip floorplan macro_orient
chain_cut floorplan chain
slvt slvt slvt_share lvt_all
gated_port gating port_registers
slot_move slots slot_location
island_removed spares spare_islands
spare_driving spares spare_outputs
"

run_check() {
  "$openroad" -no_splash -no_init -exit "$scripts/check_$1.tcl" > "$2" 2>&1
}

# Run each check once on the good layout, unless a log of that is given
good_logs=${CHECK_GOOD_LOGS:-}
for check in $(echo "$cases" | awk 'NF == 3 {print $2}' | sort -u); do
  if [ -n "$good_logs" ] && [ -f "$good_logs/check_$check.log" ]; then
    cp "$good_logs/check_$check.log" "$work/good_$check.log"
  else
    run_check "$check" "$work/good_$check.log" &
  fi
done
wait

# Damage a copy for each case and run its check on it
run_case() {
  local damage=$1 check=$2 item=$3 baseline=$4 log=$work/$1
  local good=$work/good_$check.log
  if [ -n "$baseline" ]; then
    good=$log.baseline.log
    DAMAGE_KIND=$baseline DAMAGE_IN=$CHECK_DEF DAMAGE_OUT=$log.baseline.def \
      "$openroad" -no_splash -no_init -exit "$here/damage.tcl" > "$log.baseline_damage.log" 2>&1
    CHECK_DEF=$log.baseline.def run_check "$check" "$good"
    rm -f "$log.baseline.def"
  fi
  if ! grep -q "^check_$check: PASS $item" "$good"; then
    echo "bad input $damage: FAIL, $item does not pass on the layout before the damage (see $good)" > "$log.result"
    return
  fi
  if ! DAMAGE_KIND=$damage DAMAGE_IN=$CHECK_DEF DAMAGE_OUT=$log.def \
      "$openroad" -no_splash -no_init -exit "$here/damage.tcl" > "$log.damage.log" 2>&1; then
    echo "bad input $damage: FAIL, the damage could not be made (see $log.damage.log)" > "$log.result"
    return
  fi
  CHECK_DEF=$log.def run_check "$check" "$log.bad.log"
  local status=$?
  rm -f "$log.def"
  {
    grep "^damage:" "$log.damage.log"
    if [ $status -ne 0 ] && grep -q "^check_$check: FAIL $item" "$log.bad.log"; then
      echo "bad input $damage: PASS, check_$check exits $status and reports: $(grep -m1 "^check_$check: FAIL $item" "$log.bad.log" | cut -c1-160)"
    else
      echo "bad input $damage: FAIL, check_$check exits $status without failing $item (see $log.bad.log)"
    fi
  } > "$log.result"
}

running=0
while read -r damage check item baseline; do
  [ -z "$damage" ] && continue
  rm -f "$work/$damage.result"
  run_case "$damage" "$check" "$item" "$baseline" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done <<< "$cases"
wait

# Report in the order of the cases
caught=0
missed=0
while read -r damage check item baseline; do
  [ -z "$damage" ] && continue
  if [ -f "$work/$damage.result" ]; then
    cat "$work/$damage.result"
  else
    echo "bad input $damage: FAIL, no result"
  fi
  if grep -q "^bad input $damage: PASS" "$work/$damage.result" 2> /dev/null; then
    caught=$((caught + 1))
  else
    missed=$((missed + 1))
  fi
done <<< "$cases"

echo "bad inputs: $caught caught, $missed missed"
[ $missed -eq 0 ]
