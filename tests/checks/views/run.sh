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
  make --no-print-directory -f "$makefile" "$goal" VIEWS_DIR="$views" "$@" > "$work/$name.log" 2>&1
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
run_case no_seq jaluit_sre_TT.lib "no timing model" VIEWS_RESULTS="$results" LIB_DIR="$work/no_seq/lib"

echo "views: $caught passed, $missed failed"
[ $missed -eq 0 ]
