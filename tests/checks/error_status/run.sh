#!/usr/bin/env bash
# ERROR_STATUS benches on damaged RTL

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"
work=${ERROR_STATUS_TEST_WORK:-build/bench/error_status_bad}
bench=jaluit_sre_revision_tb
rm -rf "$work"
mkdir -p "$work"

# Run the top-level bench and the unit bench into one folder. The top-level
# bench adds the config_errors run, whose deposit of CONFIG_ERRORS needs the
# define and keeps it out of sign-off.
run_benches() {
  local folder=$1
  shift
  local status=0
  mkdir -p "$folder"
  tests/bench/run --extra "$bench" --build "$folder/bench" --define REVISION_TB_DEPOSIT --add-run "+test=config_errors" "$@" \
    > "$folder/bench.log" 2>&1 || status=1
  tests/units/run_config_regs.sh --build "$folder/unit" "$@" > "$folder/unit.log" 2>&1 || status=1
  return $status
}

# Run both benches on the RTL as it is
echo "error status: both benches on the RTL as it is"
if ! run_benches "$work/good"; then
  tail -n 5 "$work/good/bench.log" "$work/good/unit.log"
  echo "error status: FAIL, the benches do not pass on the RTL as it is (see $work/good)"
  exit 1
fi
grep -h "summary:" "$work/good/bench/logs/"*.log
grep -h "passed," "$work/good/unit.log" | sed 's/^/config_regs: /'

# Judge one damaged copy: a bench must fail and say what it expected
caught=0
missed=0
judge() {
  local name=$1 expected=$2 found
  found=$(grep -h -m1 -F -- "$expected" "$work/$name/bench/logs/"*.log "$work/$name/unit.log" 2> /dev/null | head -n 1)
  if [ -n "$found" ]; then
    echo "mutant $name: caught, a bench reports:"
    echo "  $found" | cut -c1-220
    caught=$((caught + 1))
  else
    echo "mutant $name: MISSED, no bench fails with \"$expected\" (see $work/$name)"
    missed=$((missed + 1))
  fi
}

# Damaged RTL copies: name and what a failing bench must report
cases="
clear_any_write response for 0x016: expected
clear_on_read response for 0x016: expected
clear_without_take response for 0x016: expected
saturated_no_set on a saturated counter): expected
no_reset response for 0x016: expected
read_access_error response for 0x016: expected error 0
write_access_error response for 0x013: expected
bits_swapped response for 0x016: expected
clear_over_set (input error at offset 0 from its clear): expected
reserved_bits response for 0x016: expected
answered_at_017 response for 0x017: expected error 1
count_of_one response for 0x016: expected
every_open response for 0x016: expected
config_saturated_no_set ERROR config_errors: response for 0x016: expected
config_wraps ERROR config_errors: response for 0x012: expected
config_stops_short ERROR config_errors: response for 0x012: expected
config_saturated_no_clear ERROR config_errors: response for 0x016: expected
"
# Build and run the damaged copies a few at a time, then judge each
jobs=${ERROR_STATUS_JOBS:-3}
mutate() {
  local name=$1
  if ! tclsh "$here/damage.tcl" "$name" "$root" "$work/$name/rtl" > "$work/$name.damage.log" 2>&1; then
    echo "damage failed" > "$work/$name.state"
    return
  fi
  if run_benches "$work/$name" --rtl-copy "$work/$name/rtl"; then
    echo "both pass" > "$work/$name.state"
  else
    echo "failed" > "$work/$name.state"
  fi
  # Only the logs are judged, so drop the builds, a few hundred MB each
  rm -rf "$work/$name/bench/obj" "$work/$name/unit/obj"
}
while read -r name expected; do
  [ -z "$name" ] && continue
  echo "error status: mutant $name"
  mkdir -p "$work/$name"
  mutate "$name" &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    sleep 1
  done
done <<< "$cases"
wait

while read -r name expected; do
  [ -z "$name" ] && continue
  state=$(cat "$work/$name.state" 2> /dev/null || echo "no result")
  case $state in
    failed)
      cat "$work/$name.damage.log"
      judge "$name" "$expected" ;;
    "damage failed")
      echo "mutant $name: MISSED, the damage could not be made (see $work/$name.damage.log)"
      missed=$((missed + 1)) ;;
    *)
      echo "mutant $name: MISSED, $state (see $work/$name)"
      missed=$((missed + 1)) ;;
  esac
done <<< "$cases"

echo "error status: $caught caught, $missed missed"
[ $missed -eq 0 ]
