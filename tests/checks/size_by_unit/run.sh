#!/usr/bin/env bash
# Cells by unit, and hold buffers by cause, on bad inputs

set -u
here=$(cd "$(dirname "$0")" && pwd)
script=$here/../../../scripts/size_by_unit.py
work=${SIZE_WORK:-build/checks/size_bad}
mkdir -p "$work"

run_report() {
  python3 "$script" --netlist "$SIZE_NETLIST" --def "$1" --lef $SIZE_LEFS > "$2" 2>&1
}

# Run the report on the layout as it is
echo "bad inputs: reporting the layout as it is"
if ! run_report "$SIZE_DEF" "$work/good.log"; then
  tail -n 3 "$work/good.log"
  echo "bad inputs: FAIL, the report does not run on the layout as it is (see $work/good.log)"
  exit 1
fi
tail -n 1 "$work/good.log"

# Make the bad DEF files
: > "$work/empty.def"
sed -n '1,/^COMPONENTS/p' "$SIZE_DEF" > "$work/cut.def"
grep -m 2000 '^ *- ' <(sed -n '/^COMPONENTS/,/^END COMPONENTS/p' "$SIZE_DEF") >> "$work/cut.def"
{ echo "END COMPONENTS"; echo "END DESIGN"; } >> "$work/cut.def"

# Give one spare cell a name outside the spares' pattern, so that the spare
# row can't take in a cell of another origin
spare=$(grep -m1 -o '^ *- spare_[0-9]*_[0-9]*_[A-Za-z0-9]*_[0-9]*' "$SIZE_DEF" | awk '{print $2}')
if [ -z "$spare" ]; then
  echo "bad inputs: FAIL, the layout as it is holds no spare cell"
  exit 1
fi
sed "s/\b$spare\b/stray_cell/g" "$SIZE_DEF" > "$work/stray.def"

# Cut one hold buffer's output off its net, so that its chain ends on no
# pin whose cause the report can tell
hold=$(grep -m1 -o '^ *- hold[0-9]* ' <(sed -n '/^COMPONENTS/,/^END COMPONENTS/p' "$SIZE_DEF") | awk '{print $2}')
if [ -z "$hold" ]; then
  echo "bad inputs: FAIL, the layout as it is holds no hold buffer"
  exit 1
fi
sed "s/ ( $hold Y )//" "$SIZE_DEF" > "$work/hold_open.def"
if cmp -s "$SIZE_DEF" "$work/hold_open.def"; then
  echo "bad inputs: FAIL, the output of hold buffer $hold is on no net of the layout as it is"
  exit 1
fi

# case, DEF, and what the report must say
cases="
missing $work/missing.def cannot read the DEF
empty $work/empty.def is empty
cut $work/cut.def components, 2000 read
stray $work/stray.def name of no known origin, such as stray_cell
hold_open $work/hold_open.def hold buffer $hold .* reaches no pin whose cause
"

caught=0
missed=0
while read -r name def expected; do
  [ -z "$name" ] && continue
  echo "bad inputs: $name"
  run_report "$def" "$work/$name.log"
  status=$?
  if [ $status -ne 0 ] && grep -q "^size_by_unit: FAIL .*$expected" "$work/$name.log"; then
    echo "bad input $name: PASS, the report exits $status and says:"
    grep -m1 "^size_by_unit: FAIL" "$work/$name.log" | cut -c1-240
    caught=$((caught + 1))
  else
    echo "bad input $name: FAIL, the report exits $status without saying \"$expected\" (see $work/$name.log)"
    missed=$((missed + 1))
  fi
done <<< "$cases"

echo "bad inputs: $caught caught, $missed missed"
[ $missed -eq 0 ]
