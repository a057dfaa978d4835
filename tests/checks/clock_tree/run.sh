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
grep "PASS port_registers" "$work/good.log"

echo "bad inputs: late_ports, on a copy of $CHECK_DEF"
if ! DAMAGE_IN=$CHECK_DEF DAMAGE_OUT=$work/late_ports.def \
    "$openroad" -no_splash -no_init -exit "$here/damage.tcl" > "$work/late_ports.damage.log" 2>&1; then
  echo "bad input late_ports: FAIL, the damage could not be made (see $work/late_ports.damage.log)"
  exit 1
fi
grep "^damage:" "$work/late_ports.damage.log"
CHECK_DEF=$work/late_ports.def run_check "$work/late_ports.bad.log"
status=$?
rm -f "$work/late_ports.def"
if [ $status -ne 0 ] && grep -q "^check_clock_tree: FAIL port_registers:" "$work/late_ports.bad.log"; then
  echo "bad input late_ports: PASS, the check exits $status and reports:"
  grep -m1 "^check_clock_tree: FAIL port_registers:" "$work/late_ports.bad.log"
  echo "bad inputs: 1 caught, 0 missed"
else
  echo "bad input late_ports: FAIL, the check exits $status without failing port_registers (see $work/late_ports.bad.log)"
  echo "bad inputs: 0 caught, 1 missed"
  exit 1
fi
