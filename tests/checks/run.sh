#!/usr/bin/env bash
# Layout checks on bad inputs

set -u
here=$(cd "$(dirname "$0")" && pwd)
scripts=$here/../../scripts
work=${CHECK_WORK:-build/checks/bad}
openroad=${OPENROAD:-openroad}
mkdir -p "$work"

# damage, check, item that must turn from pass to fail
cases="
pin_north floorplan pins_south
pin_swap floorplan pin_order
macro_flip floorplan macro_orient
chain_cut floorplan chain
slvt slvt slvt_share
gated_port gating port_registers
slot_move slots slot_location
"

caught=0
missed=0
while read -r damage check item; do
  [ -z "$damage" ] && continue
  log=$work/$damage

  # the item must pass on the good layout
  if ! "$openroad" -no_splash -no_init -exit "$scripts/check_$check.tcl" > "$log.good.log" 2>&1; then
    :
  fi
  if ! grep -q "^check_$check: PASS $item" "$log.good.log"; then
    echo "bad input $damage: FAIL, $item does not pass on the good layout (see $log.good.log)"
    missed=$((missed + 1))
    continue
  fi

  # damage a copy and run the check on it
  if ! DAMAGE_KIND=$damage DAMAGE_IN=$CHECK_DEF DAMAGE_OUT=$log.def \
      "$openroad" -no_splash -no_init -exit "$here/damage.tcl" > "$log.damage.log" 2>&1; then
    echo "bad input $damage: FAIL, the damage could not be made (see $log.damage.log)"
    missed=$((missed + 1))
    continue
  fi
  grep "^damage:" "$log.damage.log"
  CHECK_DEF=$log.def "$openroad" -no_splash -no_init -exit "$scripts/check_$check.tcl" > "$log.bad.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^check_$check: FAIL $item" "$log.bad.log"; then
    echo "bad input $damage: PASS, check_$check exits $status and reports: $(grep -m1 "^check_$check: FAIL $item" "$log.bad.log" | cut -c1-160)"
    caught=$((caught + 1))
  else
    echo "bad input $damage: FAIL, check_$check exits $status without failing $item (see $log.bad.log)"
    missed=$((missed + 1))
  fi
done <<< "$cases"

echo "bad inputs: $caught caught, $missed missed"
[ $missed -eq 0 ]
