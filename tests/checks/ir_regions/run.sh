#!/usr/bin/env bash
# IR drop by region on bad inputs

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"
work=${IR_REGIONS_TEST_WORK:-build/checks/ir_regions}
cases=tests/cases/ir_regions
lefs=${IR_LEF_DIR:?the folder of the SRAM LEF files}
rm -rf "$work"
mkdir -p "$work"

regions() {
  python3 scripts/ir_regions.py --ir "$1" --def "${2:-$cases/small.def}" --lef-dir "$lefs" --columns "$cases/columns.tsv"
}

# The good case must name u_b as the worst point of the slot columns
echo "bad inputs: the good case"
if ! regions "$cases/good" > "$work/good.log" || ! grep -q "VDD slot columns .* 8.0 mV .* at u_b" "$work/good.log"; then
  cat "$work/good.log"
  echo "bad inputs: FAIL, the good case does not give 8.0 mV at u_b"
  exit 1
fi

# Each bad case must fail with its message
caught=0
missed=0
judge() {
  local name=$1 expected=$2 folder=$3 def=${4:-}
  if regions "$folder" $def > "$work/$name.log" 2>&1; then
    echo "bad input $name: FAIL, the report passed"
    missed=$((missed + 1))
  elif grep -q -- "$expected" "$work/$name.log"; then
    echo "bad input $name: PASS, $(grep -m1 FAIL "$work/$name.log")"
    caught=$((caught + 1))
  else
    echo "bad input $name: FAIL, no '$expected' (see $work/$name.log)"
    missed=$((missed + 1))
  fi
}

mkdir -p "$work/no_vss" "$work/cut_line" "$work/no_macro_point"
cp "$cases/good/VDD.voltage.csv" "$work/no_vss/"
judge no_vss "No such file" "$work/no_vss"
cp "$cases/good/"*.csv "$work/cut_line/"
echo "u_e,VDD,M1,12.0" >> "$work/cut_line/VDD.voltage.csv"
judge cut_line "unreadable line" "$work/cut_line"
grep -v u_ram "$cases/good/VDD.voltage.csv" > "$work/no_macro_point/VDD.voltage.csv"
cp "$cases/good/VSS.voltage.csv" "$work/no_macro_point/"
judge no_macro_point "has no point in the macros" "$work/no_macro_point"
grep -v fakeram "$cases/small.def" > "$work/no_sram.def"
judge no_sram "no SRAM in" "$cases/good" "$work/no_sram.def"

echo "bad inputs: $caught caught, $missed missed"
[ $missed -eq 0 ]
