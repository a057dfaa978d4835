#!/usr/bin/env bash
# Comparison of timing models on bad inputs

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"
work=${COMPARE_LIBERTY_TEST_WORK:-build/checks/compare_liberty}
cases=tests/cases/compare_liberty
rm -rf "$work"
mkdir -p "$work"

compare() {
  python3 scripts/compare_liberty.py --old "$cases/old" --new "$1" --table "$work/table.tsv"
}

# The good pair must give the largest change that the cases were written
# with: in_data's setup +2.50 ps on bit 0 and hold +1.75 ps on bit 1 at SS,
# out_data's delay +3.25 ps on bit 1 at 4 fF and transition -0.32 ps on bit
# 0 at FF, and out_valid, whose load axis differs, +1.50 ps at SS
echo "bad inputs: the good pair"
good=1
if ! compare "$cases/new" > "$work/good.log" 2>&1; then
  good=0
fi
for expected in \
  "SS: in_data  *2 +2.50 in_data\[0\]  *+1.75 in_data\[1\] " \
  "SS: out_data  *2 -  *-  *+3.25 out_data\[1\]  *-0.80 out_data\[0\] " \
  "FF: out_data  *2 -  *-  *+1.30 out_data\[1\]  *-0.32 out_data\[0\] " \
  "SS: clk  *1 -  *-  *-  *-  *+2.00 clk" \
  "SS: largest change +3.25 ps on out_data\[1\] (cell_fall at 4 fF, 442.00 to 445.25 ps), 15 table values" \
  "SS: 1 outputs have another load axis .*: out_valid$"; do
  grep -q -- "$expected" "$work/good.log" || { echo "bad inputs: no '$expected'"; good=0; }
done
if ! grep -q "^SS	out_valid	output	1	delay	6	3	+1.500	out_valid	rising_edge from clk	cell_rise	1 fF (axes differ)	410.000	411.500	1$" \
  "$work/table.tsv" 2>/dev/null; then
  echo "bad inputs: the table lacks out_valid's delay at SS"
  good=0
fi
if [ $good -eq 0 ]; then
  cat "$work/good.log"
  echo "bad inputs: FAIL, the good pair does not give the changes it was written with (see $work/good.log)"
  exit 1
fi
grep "SS: largest change [-+]" "$work/good.log"

# A model compared with itself changes nowhere
if ! compare "$cases/old" > "$work/same.log" 2>&1 || ! grep -q "SS: largest change +0.00 ps on .*, 0 table values" "$work/same.log"; then
  echo "bad inputs: FAIL, the old models against themselves do not give 0 (see $work/same.log)"
  exit 1
fi

# Each bad copy of the new models must fail with its message
caught=0
missed=0
judge() {
  local name=$1 expected=$2
  if compare "$work/$name" > "$work/$name.log" 2>&1; then
    echo "bad input $name: FAIL, the comparison passed"
    missed=$((missed + 1))
  elif grep -q -- "$expected" "$work/$name.log"; then
    echo "bad input $name: PASS, $(grep -m1 FAIL "$work/$name.log")"
    caught=$((caught + 1))
  else
    echo "bad input $name: FAIL, no '$expected' (see $work/$name.log)"
    missed=$((missed + 1))
  fi
}
copy() {
  mkdir -p "$work/$1"
  cp "$cases/new/"*.lib "$work/$1/"
}

copy missing_corner
rm "$work/missing_corner/jaluit_sre_TT.lib"
judge missing_corner "FAIL TT: the new views folder .*missing_corner has no jaluit_sre_TT_late.lib or jaluit_sre_TT.lib"
copy missing_pin
sed -i '/pin("in_data\[1\]")/,/^    }$/d' "$work/missing_pin/jaluit_sre_SS.lib"
judge missing_pin "FAIL SS: pin in_data\[1\] is in .*old/jaluit_sre_SS.lib and not in"
copy unparsable_table
sed -i '/pin("out_data\[0\]")/,/^    }$/s/values("\([0-9.]*\),/values("\1;/' "$work/unparsable_table/jaluit_sre_FF.lib"
judge unparsable_table "FAIL .*jaluit_sre_FF.lib: cell_rise of the rising_edge arc of out_data\[0\] values holds a value that is not a number"
copy cut_table
sed -i '/pin("out_valid")/,/^    }$/{/cell_fall/,+1d}' "$work/cut_table/jaluit_sre_TT.lib"
judge cut_table "FAIL .*jaluit_sre_TT.lib:[0-9]*: .* expected, found"
copy short_table
sed -i '/pin("out_data\[1\]")/,/^    }$/s/values("[0-9.]*,/values("/' "$work/short_table/jaluit_sre_SS.lib"
judge short_table "FAIL .*jaluit_sre_SS.lib:[0-9]*: cell_rise of the rising_edge arc of out_data\[1\] has 3 values"
copy missing_arc
awk '/pin\("in_valid"\)/ {pin = 1} pin && /^      timing\(\) \{/ {held = $0 "\n"; next}
  held != "" {held = held $0 "\n"; if ($0 ~ /^      }$/) {if (held !~ /hold_rising/) printf "%s", held; held = ""}; next}
  /^    }$/ {pin = 0} {print}' "$cases/new/jaluit_sre_SS.lib" > "$work/missing_arc/jaluit_sre_SS.lib"
judge missing_arc "FAIL SS: pin in_valid has no hold_rising arc from clk in .*missing_arc/jaluit_sre_SS.lib"
copy missing_table
sed -i '/pin("out_data\[0\]")/,/^    }$/{/fall_transition/,/^        }$/d}' "$work/missing_table/jaluit_sre_FF.lib"
judge missing_table "FAIL FF: pin out_data\[0\] has no fall_transition table in its rising_edge arc in .*missing_table/jaluit_sre_FF.lib"
copy unknown_arc
sed -i '/pin("in_valid")/,/^    }$/s/timing_type : setup_rising/timing_type : recovery_rising/' "$work/unknown_arc/jaluit_sre_SS.lib"
judge unknown_arc "FAIL .*jaluit_sre_SS.lib:[0-9]*: pin in_valid has an arc of type recovery_rising, which this comparison does not know"

# Models named early and late: the late ones stand for a folder's single
# models, and early ones are compared only with early ones
echo "bad inputs: models named early and late"
mkdir -p "$work/named/old" "$work/named/new"
for corner in SS TT FF; do
  cp "$cases/new/jaluit_sre_$corner.lib" "$work/named/new/jaluit_sre_${corner}_late.lib"
  cp "$cases/old/jaluit_sre_$corner.lib" "$work/named/old/jaluit_sre_${corner}_early.lib"
  cp "$cases/new/jaluit_sre_$corner.lib" "$work/named/new/jaluit_sre_${corner}_early.lib"
done
# Compare two folders, which must pass, read the file named and give the
# good pair's largest change
judge_same() {
  local name=$1 read=$2
  shift 2
  if python3 scripts/compare_liberty.py "$@" --table "$work/$name.tsv" > "$work/$name.log" 2>&1 \
    && grep -q "read .*$read" "$work/$name.log" \
    && grep -q "SS: largest change +3.25 ps on out_data\[1\]" "$work/$name.log"; then
    echo "bad input $name: PASS, $read compared as the good pair"
    caught=$((caught + 1))
  else
    echo "bad input $name: FAIL, $read not compared as the good pair (see $work/$name.log)"
    missed=$((missed + 1))
  fi
}
judge_same late_named named/new/jaluit_sre_SS_late.lib --old "$cases/old" --new "$work/named/new"
judge_same early_named named/old/jaluit_sre_SS_early.lib --old "$work/named/old" --new "$work/named/new" --model early
if python3 scripts/compare_liberty.py --old "$cases/old" --new "$work/named/new" --model early \
     --table "$work/no_early.tsv" > "$work/no_early.log" 2>&1; then
  echo "bad input no_early: FAIL, early models compared with a folder that has none"
  missed=$((missed + 1))
elif grep -q "FAIL SS: the old views folder .* has no jaluit_sre_SS_early.lib$" "$work/no_early.log"; then
  echo "bad input no_early: PASS, $(grep -m1 FAIL "$work/no_early.log")"
  caught=$((caught + 1))
else
  echo "bad input no_early: FAIL, no message of the missing early model (see $work/no_early.log)"
  missed=$((missed + 1))
fi

echo "bad inputs: $caught caught, $missed missed"
[ $missed -eq 0 ]
