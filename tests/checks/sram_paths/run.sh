#!/usr/bin/env bash
# SRAM scales and path report on bad inputs

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"
work=${SRAM_TEST_WORK:-build/checks/sram_bad}
openroad=${OPENROAD:-openroad}
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
rm -rf "$work"
mkdir -p "$work"
caught=0
missed=0

# Expect a failure with a given message: $1 case, $2 message, then the command
expect_fail() {
  local name=$1 message=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then
    echo "bad input $name: FAIL, the command passed (see $work/$name.log)"
    missed=$((missed + 1))
  elif grep -q -- "$message" "$work/$name.log"; then
    echo "bad input $name: caught, $(grep -m1 -- "$message" "$work/$name.log")"
    caught=$((caught + 1))
  else
    echo "bad input $name: FAIL, no '$message' (see $work/$name.log)"
    missed=$((missed + 1))
  fi
}

# Link the kit's libraries into a folder: $1 folder
linked_kit() {
  mkdir -p "$1"
  for path in "$kit"/*; do
    ln -s "$path" "$1/$(basename "$path")"
  done
}

# The same, with one file damaged by a sed script: $1 folder, $2 file, $3
# sed script
damaged_kit() {
  local folder=$1 file=$2 script=$3
  linked_kit "$folder"
  rm "$folder/$file"
  case $file in
    *.gz) zcat "$kit/$file" | sed -e "$script" | gzip > "$folder/$file" ;;
    *) sed -e "$script" "$kit/$file" > "$folder/$file" ;;
  esac
}

# The constraints must hold the scales that the kit gives now
echo "bad inputs: the scales in constraints/common.sdc against the kit"
if ! python3 scripts/sram_derates.py --sdc > "$work/scales.txt" 2> "$work/scales.log"; then
  cat "$work/scales.txt" "$work/scales.log"
  echo "bad inputs: FAIL, scripts/sram_derates.py fails on the kit"
  exit 1
fi
sed -n '/^set sram_scales {$/,/^}$/p' constraints/common.sdc | sed '1d;$d' > "$work/constraints.txt"
if ! [ -s "$work/constraints.txt" ] || ! diff "$work/scales.txt" "$work/constraints.txt"; then
  echo "bad inputs: FAIL, constraints/common.sdc does not hold the scales that scripts/sram_derates.py --sdc prints"
  exit 1
fi
cat "$work/scales.txt"

# The generator on a missing folder, a missing cell and a missing arc
echo "bad inputs: the scale generator"
expect_fail no_folder "FAIL no library folder" python3 scripts/sram_derates.py --lib-dir "$work/none"
damaged_kit "$work/no_cell" asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib 's/cell (DFFHQNx1_ASAP7_75t_L)/cell (DFFHQNx1_gone)/'
expect_fail no_cell "has no cell DFFHQNx1_ASAP7_75t_L" python3 scripts/sram_derates.py --lib-dir "$work/no_cell"
damaged_kit "$work/no_arc" asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz 's/related_pin : "A";/related_pin : "C";/'
expect_fail no_arc "NAND2xp5_ASAP7_75t_L has 0 combinational arcs from A" python3 scripts/sram_derates.py --lib-dir "$work/no_arc"
linked_kit "$work/no_library"
rm "$work/no_library/fakeram_256x64.lib"
expect_fail no_library "no SRAM library" python3 scripts/sram_derates.py --lib-dir "$work/no_library"

# The path report on a master that no library holds
echo "bad inputs: the path report"
expect_fail no_master "FAIL no library holds the master fakeram_512x32" env REPORT_CORNER=SS REPORT_CHECK=setup \
  REPORT_MASTERS="fakeram_256x64 fakeram_512x32" REPORT_TABLE="$work/no_master.tsv" REPORT_LIBS="$SRAM_TEST_LIBS" \
  "$openroad" -no_splash -no_init -exit scripts/report_sram_paths.tcl
expect_fail no_check "REPORT_CHECK is 'late'" env REPORT_CORNER=SS REPORT_CHECK=late \
  REPORT_MASTERS=fakeram_256x64 REPORT_TABLE="$work/no_check.tsv" REPORT_LIBS="$SRAM_TEST_LIBS" \
  "$openroad" -no_splash -no_init -exit scripts/report_sram_paths.tcl

echo "bad inputs: $caught caught, $missed missed"
[ $missed -eq 0 ]
