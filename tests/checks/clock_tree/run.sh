#!/usr/bin/env bash
# Clock tree check on a bad layout

set -u
here=$(cd "$(dirname "$0")" && pwd)
check=$here/../../../scripts/check_clock_tree.tcl
work=${CLOCK_TEST_WORK:-build/checks/clock_bad}
openroad=${OPENROAD:-openroad}
mkdir -p "$work"

run_check() {
  "$openroad" -no_splash -no_init -exit "$check" 2>&1 | grep -v '^\[INFO ODB' > "$1"
  return "${PIPESTATUS[0]}"
}

# Both layouts are timed on wires estimated from the placement, because the
# damaged one has nets that no parasitics file holds
unset CHECK_SPEF

echo "bad inputs: checking the good layout ${CHECK_DEF:-(CHECK_DEF not set)}"
if ! run_check "$work/good.log"; then
  grep "^check_clock_tree: FAIL" "$work/good.log"
  echo "bad inputs: FAIL, the check does not pass on the good layout (see $work/good.log)"
  exit 1
fi
grep -e "PASS port_registers" -e "PASS vertical_skew" "$work/good.log"

# Delay one clock leaf behind a chain of buffers: $1 case, $2 registers
# whose leaf is delayed, $3 check item that must fail
caught=0
missed=0
judge() {
  local name=$1 registers=$2 item=$3 status
  echo "bad inputs: $name, on a copy of $CHECK_DEF"
  if ! DAMAGE_IN=$CHECK_DEF DAMAGE_OUT=$work/$name.def DAMAGE_REGISTERS=$registers \
      "$openroad" -no_splash -no_init -exit "$here/damage.tcl" > "$work/$name.damage.log" 2>&1; then
    echo "bad input $name: FAIL, the damage could not be made (see $work/$name.damage.log)"
    missed=$((missed + 1))
    return
  fi
  grep "^damage:" "$work/$name.damage.log"
  CHECK_DEF=$work/$name.def run_check "$work/$name.bad.log"
  status=$?
  rm -f "$work/$name.def"
  if [ $status -ne 0 ] && grep -q "^check_clock_tree: FAIL $item:" "$work/$name.bad.log"; then
    echo "bad input $name: PASS, the check exits $status and reports:"
    grep -m1 "^check_clock_tree: FAIL $item:" "$work/$name.bad.log"
    caught=$((caught + 1))
  else
    echo "bad input $name: FAIL, the check exits $status without failing $item (see $work/$name.bad.log)"
    missed=$((missed + 1))
  fi
}

judge late_ports 'u_in_skid.*' port_registers
judge late_vertical 'u_interpolator.vertical_taps*' vertical_skew
echo "bad inputs: $caught caught, $missed missed"
[ $missed -eq 0 ]
