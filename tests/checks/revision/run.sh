#!/usr/bin/env bash
# REVISION bench on bad inputs

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"
work=${REVISION_TEST_WORK:-build/bench/revision_bad}
bench=jaluit_sre_revision_tb
rm -rf "$work"
mkdir -p "$work"

run_bench() {
  local folder=$1
  shift
  tests/bench/run --extra "$bench" --build "$folder" "$@" revision > "$folder.log" 2>&1
}

# Run the bench on the RTL as it is
echo "bad inputs: the bench on the RTL as it is"
if ! run_bench "$work/good"; then
  tail -n 5 "$work/good.log"
  echo "bad inputs: FAIL, the bench does not pass on the RTL as it is (see $work/good.log)"
  exit 1
fi
grep "summary:" "$work/good/logs/"*.log

# Judge one bad input: the bench must fail and say what it expected
caught=0
missed=0
judge() {
  local name=$1 status=$2 expected=$3 log
  log=$(ls "$work/$name/logs/"*.log 2> /dev/null | head -n 1)
  if [ "$status" -ne 0 ] && [ -n "$log" ] && grep -q "BENCH FAIL" "$log" && grep -q -- "$expected" "$log"; then
    echo "bad input $name: PASS, the bench fails and reports:"
    grep -m1 -- "$expected" "$log" | cut -c1-200
    caught=$((caught + 1))
  else
    echo "bad input $name: FAIL, the bench exits $status without reporting \"$expected\" (see $work/$name.log)"
    missed=$((missed + 1))
  fi
}

# A wrong expected value, on the good build
echo "bad inputs: expected_metal_1"
mkdir -p "$work/expected_metal_1/logs"
status=0
tools/run_bench.sh run verilator $bench "$work/good" +test=revision +metal_revision=1 +period_ns=0.8417 \
  > "$work/expected_metal_1/logs/test=revision.log" 2>&1 || status=$?
judge expected_metal_1 $status "response for 0x015: expected"

# Damaged RTL copies: name, damage and what the bench must report
cases="
metal_bit metal_bit response for 0x015: expected
base_layer base_layer response for 0x015: expected
decode decode response for 0x014: expected
write write response for 0x013: expected
"
while read -r name damage expected; do
  [ -z "$name" ] && continue
  echo "bad inputs: $name"
  if ! tclsh "$here/damage.tcl" "$damage" "$root" "$work/$name.rtl" > "$work/$name.damage.log" 2>&1; then
    echo "bad input $name: FAIL, the damage could not be made (see $work/$name.damage.log)"
    missed=$((missed + 1))
    continue
  fi
  cat "$work/$name.damage.log"
  status=0
  run_bench "$work/$name" --rtl-copy "$work/$name.rtl" || status=$?
  judge "$name" $status "$expected"
done <<< "$cases"

echo "bad inputs: $caught caught, $missed missed"
[ $missed -eq 0 ]
