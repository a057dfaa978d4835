#!/usr/bin/env bash
# Bad-layout tests of the supply and macro legality check

set -u
cd "$(dirname "$0")/../../.."
db=${LEGAL_DB:-build/flow/results/asap7/jaluit_sre/base/3_place.odb}
tool=${LAYOUT_DB_TOOL:?set LAYOUT_DB_TOOL to the program that reads the flow database}
work=build/checks/layout_legal
mkdir -p $work
[ -f "$db" ] || { echo "layout_legal: no $db"; exit 1; }

caught=0
missed=0
for damage in none cut_supply overlap_macro; do
  echo "layout_legal: damage $damage"
  LEGAL_DB=$db LEGAL_DAMAGE=$damage "$tool" -exit -no_init tests/checks/layout_legal/damage.tcl > $work/$damage.log 2>&1
  status=$?
  grep -E "placed:|ERROR FLW" $work/$damage.log | head -n 2
  if [ $damage = none ]; then
    [ $status -eq 0 ] && caught=$((caught + 1)) || missed=$((missed + 1))
  else
    [ $status -ne 0 ] && grep -q "ERROR FLW-093" $work/$damage.log && caught=$((caught + 1)) || missed=$((missed + 1))
  fi
done
echo "layout_legal: $caught passed, $missed failed"
[ $missed -eq 0 ]
