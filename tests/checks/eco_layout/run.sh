#!/usr/bin/env bash
# Checks of a patched layout on bad inputs

set -u
cd "$(dirname "$0")/../../.."
makefile=${ECO_MAKEFILE:-Makefile}
work=${ECO_LAYOUT_TEST_WORK:-build/eco/checks_bad}
patched=${ECO_RESULTS_DIR:?the results folder of the patched layout}
changes=${ECO_CHANGES:?the list of changes of the ECO}
revision=${ECO_REVISION_DIR:?the folder of the revision, with rtl.patch and base_rtl.sha256}
# a reconnected input of base-layer revision 6's netlist, for a list that
# names none
margin_pin=${ECO_MARGIN_PIN:-pin u_config_regs.result_value[0]\$_DFF_P_ D}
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

# A revision whose base checksums name another content than the
# checkout's RTL, and a patch that does not apply to it without fuzz
echo "bad inputs: RTL patch of the revision"
mkdir -p "$work/revision_sum" "$work/revision_patch"
cp "$revision/rtl.patch" "$work/revision_sum/"
awk 'NR == 1 {$1 = (substr($1, 1, 1) == "0" ? "1" : "0") substr($1, 2); print $1 "  " $2; next} {print}' "$revision/base_rtl.sha256" > "$work/revision_sum/base_rtl.sha256"
judge rtl_checksum "computed checksum did NOT match" make --no-print-directory -f "$makefile" eco-rtl \
  ECO_REVISION="$work/revision_sum" ECO_BUILD="$work/eco_sum"
cp "$revision/base_rtl.sha256" "$work/revision_patch/"
awk '!done && /^-[^-]/ {print "-" "  // no such line in the base RTL"; done = 1; next} {print}' "$revision/rtl.patch" \
  > "$work/revision_patch/rtl.patch"
judge rtl_patch "hunk FAILED" make --no-print-directory -f "$makefile" eco-rtl \
  ECO_REVISION="$work/revision_patch" ECO_BUILD="$work/eco_patch"

# The patched layout with a spare that drives a net, checked without the
# list of taken spares, or, where the revision took no spare, with a spare
# wired in that its list does not name; and a list that names a cell
# outside the islands
echo "bad inputs: spares taken by no list"
if grep -q '^spare ' "$changes"; then
  judge spares_unlisted "FAIL spare_outputs" make --no-print-directory -f "$makefile" check-spares \
    CHECK_DEF="$patched/6_final.def" CHECK_BUILD="$work/spares" CHECK_SPARES_CHANGES= CHECK_PENDING=
else
  cp "$patched/6_final.def" "$work/spare_driving.def"
  scripts/plant_layout_fault.sh spare_driving --copy "$work/spare_driving.def" > "$work/spare_driving_plant.log" 2>&1
  judge spares_unlisted "FAIL spare_outputs" make --no-print-directory -f "$makefile" check-spares \
    CHECK_DEF="$work/spare_driving.def" CHECK_BUILD="$work/spares" CHECK_SPARES_CHANGES="$changes" CHECK_PENDING=
fi
{ cat "$changes"; echo 'spare u_config_regs.select_error$_SDFF_PP0_ SDFHx1_ASAP7_75t_L'; } > "$work/changes_wrong.txt"
judge spares_wrong_list "FAIL spares_taken" make --no-print-directory -f "$makefile" check-spares \
  CHECK_DEF="$patched/6_final.def" CHECK_BUILD="$work/spares" CHECK_SPARES_CHANGES="$work/changes_wrong.txt" CHECK_PENDING=

# New paths held to a hold margin that they miss, and a list that names a
# net the layout lacks, at FF alone
# A revision that only rewires ties has no new path: the list then gains a
# reconnected input. The raised margin of 200 ps lies above that input's
# hold slack at FF on every base so far (44.7 ps on base 5, under 40 ps on
# base 4, where a margin of 40 ps sufficed).
echo "bad inputs: timing of the new logic"
sed 's/^export HOLD_SLACK_MARGIN = .*/export HOLD_SLACK_MARGIN = 200/' flow/config.mk > "$work/config_margin.mk"
cp "$changes" "$work/changes_margin.txt"
if ! grep -q '^pin ' "$changes"; then
  echo "$margin_pin" >> "$work/changes_margin.txt"
fi
judge paths_margin "FAIL eco_hold" make --no-print-directory -f "$makefile" check-eco-paths \
  CHECK_DEF="$patched/6_final.def" ECO_PATH_RUNS=FF_func ECO_PATH_DIR="$work/paths_margin" \
  ECO_PATH_CONFIG="$work/config_margin.mk" ECO_CHANGES_LIST="$work/changes_margin.txt"
{ grep -v '^tie ' "$changes"; true; } > "$work/changes_empty.txt"
if ! grep -q '^\(net\|pin\) ' "$work/changes_empty.txt"; then
  judge paths_empty_list "FAIL eco_changes" make --no-print-directory -f "$makefile" check-eco-paths \
    CHECK_DEF="$patched/6_final.def" ECO_PATH_RUNS=FF_func ECO_PATH_DIR="$work/paths_empty" \
    ECO_CHANGES_LIST="$work/changes_empty.txt"
fi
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

# A patched GDS with a standard cell moved one micron east
echo "bad inputs: patched GDS with a cell moved"
"$python" - "$patched/6_final.gds" "$work/moved.gds" <<'PY' > "$work/moved_gds.log" 2>&1
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if "_ASAP7_75t_" in name and not name.startswith(("TAPCELL", "FILLER", "DECAP")):
        instance.transform(db.Trans(int(round(1.0 / layout.dbu)), 0))
        print(f"moved an instance of {name} one micron east")
        break
layout.write(sys.argv[2])
PY
judge mask_moved "(base): differs, instances of" "$python" scripts/compare_gds_layers.py \
  --base "$patched/release.gds" --patched "$work/moved.gds"

echo "bad inputs: $caught caught, $missed missed"
[ $missed -eq 0 ] && [ $caught -gt 0 ]
