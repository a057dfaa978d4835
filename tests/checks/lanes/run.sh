#!/usr/bin/env bash
# LANES elaboration

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"
work=${LANES_TEST_WORK:-build/checks/lanes}
verilator=${VERILATOR:-verilator}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
refusal="LANES must be 8, because the fusion and refiner run on a slot of 96 cycles"
rm -rf "$work"
mkdir -p "$work"

# Collect the design's files with the SRAM models and the cell models of the bench
if ! command -v "$verilator" > /dev/null; then
  echo "lanes: FAIL, $verilator is not installed"
  exit 1
fi
if ! files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); then
  echo "lanes: FAIL, no file list in design.json"
  exit 1
fi
files="$files $(echo views/*.v) tests/units/icg_lvt.v tests/units/tie_lvt.v"
for name in $files "$kit"; do
  if [ ! -f "$name" ]; then
    echo "lanes: FAIL, $name is missing"
    exit 1
  fi
done
echo "lanes: $(echo $files | wc -w) files and the kit's sequential cells"

# Elaborate the top module at one LANES value. -Werror-USERERROR keeps an
# elaboration-time $error fatal, which -Wno-fatal would turn into a warning.
elaborate() {
  "$verilator" --lint-only --timing -Wno-fatal -Werror-USERERROR -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale 1ns/1ps --top-module jaluit_sre -GLANES="$1" -Mdir "$work/obj_$1" $files -v "$kit" \
    > "$work/lanes_$1.log" 2>&1
}

# Count and print one result, with the log's first errors on a failure
passed=0
failed=0
result() {
  echo "lanes: $1 $2"
  if [ "$1" = PASS ]; then
    passed=$((passed + 1))
  else
    grep -m3 '^%Error' "$3" | cut -c1-200
    failed=$((failed + 1))
  fi
}

# LANES = 12 must be refused with the stripe control's message
echo "lanes: elaborating jaluit_sre at LANES = 12"
elaborate 12
status=$?
log=$work/lanes_12.log
if [ $status -ne 0 ] && grep -q -F -- "$refusal" "$log"; then
  result PASS "refused at 12: $(grep -m1 -F -- "$refusal" "$log" | cut -c1-200)" "$log"
else
  result FAIL "LANES = 12 exits $status without \"$refusal\" (see $log)" "$log"
fi

# LANES = 8 must elaborate with no error
echo "lanes: elaborating jaluit_sre at LANES = 8"
elaborate 8
status=$?
log=$work/lanes_8.log
if [ $status -eq 0 ] && ! grep -q '^%Error' "$log"; then
  result PASS "elaborated at 8" "$log"
else
  result FAIL "LANES = 8 exits $status (see $log)" "$log"
fi

echo "lanes: $passed passed, $failed failed"
[ $failed -eq 0 ]
