#!/usr/bin/env bash
# Idle read data bench on bad RTL

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"
work=${IDLE_TEST_WORK:-build/checks/idle_read_data}
mkdir -p "$work/rtl"

# Run the bench on the RTL as it is
echo "bad inputs: running the idle read data bench on the RTL as it is"
if ! tests/bench/run --extra 1 --build "$work/good" > "$work/good.log" 2>&1; then
  grep -E "FAIL|ERROR" "$work/good.log" | head -n 5
  echo "bad inputs: FAIL, the bench does not pass on the RTL as it is (see $work/good.log)"
  exit 1
fi
tail -n 2 "$work/good.log"

# Let the fusion take its match record straight from the memory, in the
# second cycle after the read, as the release models would still allow
original="  assign mv_rd_data = read_data;"
sed "s/^$original\$/  assign mv_rd_data = ram_read_data;/" rtl/sre_match_array.sv > "$work/rtl/sre_match_array.sv"
if cmp -s rtl/sre_match_array.sv "$work/rtl/sre_match_array.sv"; then
  echo "bad input record_late: FAIL, the damage could not be made, rtl/sre_match_array.sv has no line \"$original\""
  exit 1
fi
echo "bad inputs: record_late, the fusion takes the match record a cycle late"

# Run the workload on the bad copy
tests/bench/run --extra 1 --rtl-copy "$work/rtl" --build "$work/record_late" workload > "$work/record_late.log" 2>&1
status=$?
run_log=$work/record_late/logs/test=workload.log
expected="ERROR workload: pixel"
caught=0
missed=0
if [ $status -ne 0 ] && grep -q "$expected" "$run_log"; then
  echo "bad input record_late: PASS, the bench exits $status and reports:"
  grep -m1 "$expected" "$run_log" | cut -c1-240
  caught=1
else
  echo "bad input record_late: FAIL, the bench exits $status without \"$expected\" (see $work/record_late.log)"
  missed=1
fi

echo "bad inputs: $caught caught, $missed missed"
[ $missed -eq 0 ]
