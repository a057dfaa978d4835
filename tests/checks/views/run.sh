#!/usr/bin/env bash
# Hand-off views on bad inputs

set -u
cd "$(dirname "$0")/../../.."
makefile=${VIEWS_MAKEFILE:-Makefile}
results=${VIEWS_RESULTS:?set VIEWS_RESULTS to the results of a routed run}
lib_dir=${LIB_DIR:?set LIB_DIR to the platform folder of Liberty files}
work=${VIEWS_TEST_WORK:-build/checks/views_bad}
rm -rf "$work"
mkdir -p "$work"
[ -f "$results/6_final.def" ] || { echo "views: no $results/6_final.def to start from"; exit 1; }

caught=0
missed=0

# Make a goal on one bad input. It must fail with the given message and
# leave no file in its views folder.
run_case() {
  local name=$1 goal=$2 message=$3
  shift 3
  local views=$work/$name/views
  [ "$goal" = views ] || goal=$views/$goal
  echo "bad input $name: make $(basename "$goal")"
  make --no-print-directory -f "$makefile" "$goal" VIEWS_DIR="$views" VIEWS_WORK="$work/$name/work" "$@" > "$work/$name.log" 2>&1
  local status=$?
  local left
  left=$(find "$views" -type f 2>/dev/null | wc -l)
  if [ $status -ne 0 ] && [ "$left" -eq 0 ] && grep -q -- "$message" "$work/$name.log"; then
    echo "bad input $name: PASS, make exits $status, writes no view and reports:"
    grep -m1 -- "$message" "$work/$name.log"
    caught=$((caught + 1))
  else
    echo "bad input $name: FAIL, make exits $status and leaves $left files in $views (see $work/$name.log)"
    missed=$((missed + 1))
  fi
}

# Link a run's results without its DEF
mkdir -p "$work/no_def/results"
for file in "$results"/*; do
  [ "$(basename "$file")" = 6_final.def ] || ln -s "$(realpath "$file")" "$work/no_def/results/$(basename "$file")"
done
run_case no_def views "6_final.def" VIEWS_RESULTS="$work/no_def/results"

# Link the Liberty files without the sequential cells
mkdir -p "$work/no_seq/lib"
for file in "$lib_dir"/*; do
  case $(basename "$file") in
    *_SEQ_*) ;;
    *) ln -s "$(realpath "$file")" "$work/no_seq/lib/$(basename "$file")" ;;
  esac
done
run_case no_seq jaluit_sre_TT_late.lib "no timing model" VIEWS_RESULTS="$results" LIB_DIR="$work/no_seq/lib"

# The views check on damaged views. Each case of tests/cases/views links
# the built views and replaces the ones that it names with damaged copies.
views=${VIEWS_DIR:-}
flat_work=${VIEWS_WORK:-}
if [ -z "$views" ] || [ ! -f "$views/manifest.txt" ] || [ ! -f "$flat_work/check_flat_SS.tsv" ]; then
  echo "bad views: FAIL no built views and flat timing in '$views' and '$flat_work'; run make views-check first"
  missed=$((missed + 1))
else
  corners=${VIEWS_CORNERS:-SS FF TT}
  flat=$(for corner in $corners; do printf '%s ' "$flat_work/check_flat_$corner.tsv"; done)
  sdc_checks="$flat_work/check_sdc_func.tsv $flat_work/check_sdc_shift.tsv"
  for case_file in tests/cases/views/*.py; do
    name=$(basename "$case_file" .py)
    read -r -a damaged <<< "$(sed -n 's/^# view: //p' "$case_file")"
    check=$(sed -n 's/^# check: //p' "$case_file")
    message=$(sed -n 's/^# expect: //p' "$case_file")
    copy=$work/$name/views
    mkdir -p "$copy"
    for file in "$views"/*; do
      ln -s "$(realpath "$file")" "$copy/$(basename "$file")"
    done
    pairs=()
    for view in "${damaged[@]}"; do
      rm "$copy/$view"
      pairs+=("$views/$view" "$copy/$view")
    done
    view=${damaged[0]}
    if ! python3 "$case_file" "${pairs[@]}" > "$work/$name.damage.log" 2>&1; then
      echo "bad views $name: FAIL, the damage could not be made (see $work/$name.damage.log)"
      missed=$((missed + 1))
      continue
    fi
    echo "bad views $name: $(tail -n 1 "$work/$name.damage.log")"
    if [ "$check" = netlist ]; then
      python3 scripts/check_views_netlist.py --netlist "$copy/$view" --def "$results/6_final.def" \
        --spef "$views/jaluit_sre.spef" > "$work/$name.log" 2>&1
    else
      # shellcheck disable=SC2086
      python3 scripts/check_views.py --views "$copy" --design jaluit_sre --def "$results/6_final.def" \
        --pin-order "${VIEWS_PIN_ORDER:-flow/pin_order.txt}" --corners $corners \
        --flat $flat --sdc-checks $sdc_checks --run "$VIEWS_RUN_NAME" --commit "$VIEWS_COMMIT" > "$work/$name.log" 2>&1
    fi
    status=$?
    for view in "${damaged[@]}"; do
      rm -f "$copy/$view"
    done
    if [ $status -ne 0 ] && grep -q -- "$message" "$work/$name.log"; then
      echo "bad views $name: PASS, the $check check exits $status and reports:"
      grep -m1 -- "$message" "$work/$name.log" | cut -c1-200
      caught=$((caught + 1))
    else
      echo "bad views $name: FAIL, the $check check exits $status without '$message' (see $work/$name.log)"
      missed=$((missed + 1))
    fi
  done

  # Read the shift view back with one unconstrained endpoint, as the view
  # of a mode that holds scan_en at 1 gives
  name=shift_unconstrained
  mkdir -p "$work/$name"
  cp "$flat_work/check_sdc_shift.log" "$work/$name/check_sdc_shift.log"
  awk -F '\t' 'BEGIN {OFS = "\t"} $1 == "shift" {$4 = $4 + 1} {print}' "$flat_work/check_sdc_shift.tsv" \
    > "$work/$name/check_sdc_shift.tsv"
  echo "bad views $name: the shift view's read-back table with $(awk -F '\t' '$1 == "shift" {print $4}' \
    "$work/$name/check_sdc_shift.tsv") unconstrained endpoints"
  # shellcheck disable=SC2086
  python3 scripts/check_views.py --views "$views" --design jaluit_sre --def "$results/6_final.def" \
    --pin-order "${VIEWS_PIN_ORDER:-flow/pin_order.txt}" --grid flow/scripts/pdn.tcl --corners $corners \
    --flat $flat --sdc-checks "$flat_work/check_sdc_func.tsv" "$work/$name/check_sdc_shift.tsv" \
    --run "$VIEWS_RUN_NAME" --commit "$VIEWS_COMMIT" > "$work/$name.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "FAIL sdc_shift_read_back" "$work/$name.log"; then
    echo "bad views $name: PASS, the views check exits $status and reports:"
    grep -m1 "FAIL sdc_shift_read_back" "$work/$name.log" | cut -c1-200
    caught=$((caught + 1))
  else
    echo "bad views $name: FAIL, the views check exits $status without failing sdc_shift_read_back (see $work/$name.log)"
    missed=$((missed + 1))
  fi
fi

echo "views: $caught passed, $missed failed"
[ $missed -eq 0 ]
