#!/usr/bin/env bash
# Checks of a patched layout on bad inputs

set -u
cd "$(dirname "$0")/../../.."
makefile=${ECO_MAKEFILE:-Makefile}
work=${ECO_LAYOUT_TEST_WORK:-build/eco/checks_bad}
patched=${ECO_RESULTS_DIR:?the results folder of the patched layout}
base_def=${BASE_DEF:?the routed DEF of the base layout}
changes=${ECO_CHANGES:?the list of changes of the ECO}
python=${LAYOUT_PYTHON:-python3}
rm -rf "$work"
mkdir -p "$work"
caught=0
missed=0

# Judge one bad input: the command must fail and print the expected line
judge() {
  local name=$1 expected=$2
  shift 2
  echo "bad input $name: $*" > "$work/$name.log"
  "$@" >> "$work/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q -F -- "$expected" "$work/$name.log"; then
    echo "bad input $name: PASS, caught: $(grep -m1 -F -- "$expected" "$work/$name.log" | cut -c1-160)"
    caught=$((caught + 1))
  else
    echo "bad input $name: FAIL, exit $status without '$expected' (see $work/$name.log)"
    missed=$((missed + 1))
  fi
}

# A base layout with one cell moved
echo "bad inputs: base layout with a cell moved"
awk '!done && /^ *- .* \+ PLACED \( [0-9]+ [0-9]+ \)/ {sub(/\( [0-9]+ /, "( 2160 "); done = 1} {print}' \
  "$base_def" > "$work/moved.def"
judge base_moved "FAIL def_sha256" python3 scripts/check_base.py --def "$work/moved.def" --expect flow/eco/revision_1/base_layout.txt

# A release 1.2 RTL whose checksum list names another content
echo "bad inputs: base RTL checksums that the restored RTL misses"
mkdir -p "$work/revision"
cp flow/eco/revision_1/rtl.patch "$work/revision/"
sed '1s/^./0/' flow/eco/revision_1/base_rtl.sha256 > "$work/revision/base_rtl.sha256"
judge base_rtl "FAILED" make --no-print-directory -f "$makefile" base-rtl REVISION="$work/revision" BASE_DIR="$work/base"

# The patched layout without the list of taken spares, and a list that
# names a cell outside the islands
echo "bad inputs: spares taken by no list"
judge spares_unlisted "FAIL spare_outputs" make --no-print-directory -f "$makefile" check-spares \
  CHECK_DEF="$patched/6_final.def" CHECK_BUILD="$work/spares" CHECK_SPARES_CHANGES= CHECK_PENDING=
sed '0,/^spare /s/^spare \S*/spare u_config_regs.select_error$_SDFF_PP0_/' "$changes" > "$work/changes_wrong.txt"
judge spares_wrong_list "FAIL spares_taken" make --no-print-directory -f "$makefile" check-spares \
  CHECK_DEF="$patched/6_final.def" CHECK_BUILD="$work/spares" CHECK_SPARES_CHANGES="$work/changes_wrong.txt" CHECK_PENDING=

# New paths held to a hold margin that they miss, and a list that names a
# net the layout lacks, at FF alone
echo "bad inputs: timing of the new logic"
sed 's/^export HOLD_SLACK_MARGIN = .*/export HOLD_SLACK_MARGIN = 40/' flow/config.mk > "$work/config_margin.mk"
judge paths_margin "FAIL eco_hold" make --no-print-directory -f "$makefile" check-eco-paths \
  CHECK_DEF="$patched/6_final.def" ECO_PATH_RUNS=FF_func ECO_PATH_DIR="$work/paths_margin" \
  ECO_PATH_CONFIG="$work/config_margin.mk"
{ cat "$changes"; echo "net eco_no_such_net"; } > "$work/changes_net.txt"
judge paths_missing_net "FAIL eco_objects" make --no-print-directory -f "$makefile" check-eco-paths \
  CHECK_DEF="$patched/6_final.def" ECO_PATH_RUNS=FF_func ECO_PATH_DIR="$work/paths_net" \
  ECO_CHANGES_LIST="$work/changes_net.txt"

# A patched GDS with a shape added on a base layer
echo "bad inputs: patched GDS with a base layer changed"
"$python" - "$patched/6_final.gds" "$work/active.gds" <<'PY' > "$work/active_gds.log" 2>&1
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
top.shapes(layout.layer(11, 0)).insert(db.Box(0, 0, 1000, 1000))
layout.write(sys.argv[2])
PY
judge mask_active "FAIL 11/0 Active" "$python" scripts/compare_gds_layers.py --base "$patched/release.gds" \
  --patched "$work/active.gds"

echo "bad inputs: $caught caught, $missed missed"
[ $missed -eq 0 ] && [ $caught -gt 0 ]
