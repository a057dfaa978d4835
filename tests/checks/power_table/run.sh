#!/usr/bin/env bash
# Power table on bad inputs

set -u
here=$(cd "$(dirname "$0")" && pwd)
script=$here/../../../scripts/power_table.py
limits=$here/../../../signoff/jaluit_sre.limits.toml
run=${POWER_SIGNOFF_DIR:-build/signoff/jaluit_sre}
work=${POWER_WORK:-build/checks/power_bad}
jobs=${POWER_JOBS:-4}
run=$(cd "$run" 2> /dev/null && pwd) || { echo "bad inputs: FAIL, no sign-off run folder ${POWER_SIGNOFF_DIR:-build/signoff/jaluit_sre}"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

run_table() {
  python3 "$script" "$1" --limits "$1/limits.toml" > "$2" 2>&1
}

# Link a run folder to the real one's files, each of which a case may replace
link_run() {
  local folder=$1 file
  mkdir -p "$folder/power" "$folder/activity" "$folder/layout"
  for file in report.json power/instances.tsv power/clocks.log power/power.tcl activity/activity.tcl layout/final.def; do
    ln -s "$run/$file" "$folder/$file"
  done
  ln -s "$(cd "$(dirname "$limits")" && pwd)/$(basename "$limits")" "$folder/limits.toml"
}

# Replace one file of a case's run folder by a damaged copy
damage() {
  local folder=$work/$1 file=$2
  rm "$folder/$file"
  case $1 in
    missing_activity|missing_def) ;;
    cut_instances) head -c $(( $(stat -c %s "$run/$file") / 2 )) "$run/$file" > "$folder/$file" ;;
    short_instances) head -n 100000 "$run/$file" > "$folder/$file" ;;
    cut_activity) head -n 200000 "$run/$file" > "$folder/$file" ;;
    bad_activity_line) sed '1000s/{\(\S*\) /{fast /' "$run/$file" > "$folder/$file" ;;
    off_total) python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
report["figures"]["power_mw"] += 0.2
json.dump(report, open(sys.argv[2], "w"))' "$run/$file" "$folder/$file" ;;
    lost_clock_cell) awk '/^GROUP clock / && !done { done = 1; next } { print }' "$run/$file" > "$folder/$file" ;;
    no_macro_power) grep -v '^macro_mw.fakeram_256x64' "$limits" > "$folder/$file" ;;
    bad_instances_line) sed '5000s/\t[^\t]*$/\tnone/' "$run/$file" > "$folder/$file" ;;
    clock_to_logic) sed "0,/( PIN clk ) /s//( PIN clk ) ( $nand A ) /" "$run/$file" > "$folder/$file" ;;
  esac
}

# Run the table on the run as it is
echo "bad inputs: reporting $run as it is"
mkdir -p "$work/good"
link_run "$work/good"
if ! run_table "$work/good" "$work/good.log"; then
  grep "^power_table: FAIL" "$work/good.log"
  echo "bad inputs: FAIL, the table does not run on $run as it is (see $work/good.log)"
  exit 1
fi
grep "^power_table: PASS" "$work/good.log"

# Pick a NAND gate of this layout for the clock to reach, since instance
# names change from one layout to the next
nand=$(grep -m1 -oP '^\s*- \K[A-Za-z0-9_]+(?= NAND2x1_ASAP7_75t_L )' "$run/layout/final.def")
if [ -z "$nand" ]; then
  echo "bad inputs: FAIL, no NAND2x1_ASAP7_75t_L in $run/layout/final.def"
  exit 1
fi

# case, file it damages, and what the table must say
cases="
missing_activity activity/activity.tcl activity file .* does not exist
missing_def layout/final.def DEF .* does not exist
cut_instances power/instances.tsv the last line is cut
short_instances power/instances.tsv DEF cells are not in the power table
cut_activity activity/activity.tcl so it is cut
bad_activity_line activity/activity.tcl activity.tcl:1000: cannot parse
bad_instances_line power/instances.tsv instances.tsv:5000: cannot read the power
off_total report.json report's power_mw is
lost_clock_cell power/clocks.log differs from the run's clock group
clock_to_logic layout/final.def reaches $nand (NAND2x1_ASAP7_75t_L)
no_macro_power limits.toml gives no macro_mw for fakeram_256x64
"

run_case() {
  local name=$1 file=$2 expected=$3
  link_run "$work/$name"
  damage "$name" "$file"
  run_table "$work/$name" "$work/$name.log"
  local status=$?
  if [ $status -ne 0 ] && grep -q "^power_table: FAIL .*$expected" "$work/$name.log"; then
    echo "bad input $name: PASS, the table exits $status and says: $(grep -m1 '^power_table: FAIL' "$work/$name.log" | cut -c1-200)"
  else
    echo "bad input $name: FAIL, the table exits $status without saying \"$expected\" (see $work/$name.log)"
  fi > "$work/$name.result"
  rm -rf "${work:?}/$name"
}

running=0
while read -r name file expected; do
  [ -z "$name" ] && continue
  echo "bad inputs: $name"
  run_case "$name" "$file" "$expected" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done <<< "$cases"
wait

# Report in the order of the cases
caught=0
missed=0
while read -r name file expected; do
  [ -z "$name" ] && continue
  cat "$work/$name.result" 2> /dev/null || echo "bad input $name: FAIL, no result"
  if grep -q "^bad input $name: PASS" "$work/$name.result" 2> /dev/null; then
    caught=$((caught + 1))
  else
    missed=$((missed + 1))
  fi
done <<< "$cases"

echo "bad inputs: $caught caught, $missed missed"
[ $missed -eq 0 ]
