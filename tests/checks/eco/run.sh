#!/usr/bin/env bash
# ECO stops on bad descriptions

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cases=tests/cases/eco_bad
release=$(cd "${ECO_RELEASE_COPY:?the folder of the release copy}" && pwd)
work=${ECO_TEST_WORK:-build/eco/bad}
failed=0
count=0

# Apply each description to the release copy in a folder of its own. The
# stage must fail and print the message that the case names on its line
# "# Expect: ...".
cd "$root"
for description in "$cases"/*.tcl; do
  name=$(basename "$description" .tcl)
  expect=$(sed -n 's/^# Expect: //p' "$description")
  flow=$work/$name
  results=$flow/results/asap7/jaluit_sre/eco
  rm -rf "$flow"
  mkdir -p "$results"
  ln -s "$release/release.odb" "$results/release.odb"
  ln -s "$release/release.sdc" "$results/release.sdc"
  make --no-print-directory -f "${ECO_MAKEFILE:-Makefile}" eco-apply \
    ECO_APPLY_DESCRIPTION="$description" ECO_APPLY_WORK="$flow" > "$flow/eco.log" 2>&1
  status=$?
  count=$((count + 1))
  if [ -z "$expect" ]; then
    echo "eco test: FAIL $name has no Expect line"
    failed=$((failed + 1))
  elif [ $status -eq 0 ]; then
    echo "eco test: FAIL $name, the stage passed (see $flow/eco.log)"
    failed=$((failed + 1))
  elif ! grep -q -F -- "$expect" "$flow/eco.log"; then
    echo "eco test: FAIL $name, the stage failed without '$expect' (see $flow/eco.log)"
    failed=$((failed + 1))
  elif [ -e "$results/5_route.odb" ]; then
    echo "eco test: FAIL $name, the stage wrote a patched layout"
    failed=$((failed + 1))
  else
    echo "eco test: PASS $name, stopped: $(grep -m1 -F -- "$expect" "$flow/eco.log")"
  fi
done

echo "eco test: $failed of $count failed"
[ $count -gt 0 ] && [ $failed -eq 0 ]
