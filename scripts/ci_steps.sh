#!/usr/bin/env bash
# CI steps

set -u
mkdir -p build/ci
passed=0
failed=0
: > build/ci/steps.txt
for step in "$@"; do
  echo "=== ci step $step"
  start=$SECONDS
  if make --no-print-directory ${CI_MAKEFILE:+-f "$CI_MAKEFILE"} "ci-$step"; then
    result=passed
    passed=$((passed + 1))
  else
    result=failed
    failed=$((failed + 1))
  fi
  echo "$step $result $((SECONDS - start))" >> build/ci/steps.txt
  echo "=== ci step $step $result after $((SECONDS - start)) s"
done

echo "=== ci steps"
while read -r step result seconds; do printf "%-14s %-7s %5s s\n" "$step" "$result" "$seconds"; done < build/ci/steps.txt
echo "ci steps: $passed passed, $failed failed"
[ $failed -eq 0 ]
