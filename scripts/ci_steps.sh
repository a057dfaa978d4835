#!/usr/bin/env bash
# CI steps

set -u
set -m
log_dir=build/ci
mkdir -p $log_dir
: > $log_dir/steps.txt
steps=("$@")
declare -A state needs after pid reason begun ended

# Read the order rules
for rule in ${CI_NEEDS:-}; do needs[${rule%%:*}]+=" ${rule#*:}"; done
for rule in ${CI_AFTER:-}; do after[${rule%%:*}]+=" ${rule#*:}"; done
for step in "${steps[@]}"; do
  state[$step]=waiting
  rm -f "$log_dir/$step.log" "$log_dir/$step.status"
done

# Stop the running steps when CI stops. Each step has its own process
# group, so its make and tools stop with it.
stop_steps() {
  for step in "${!pid[@]}"; do
    [ "${state[$step]}" = running ] && kill -- -"${pid[$step]}" 2> /dev/null
  done
}
trap 'stop_steps; exit 1' INT TERM
trap stop_steps EXIT

start_step() {
  local step=$1
  state[$step]=running
  begun[$step]=$SECONDS
  (
    make --no-print-directory ${CI_MAKEFILE:+-f "$CI_MAKEFILE"} "ci-$step" > "$log_dir/$step.log" 2>&1 < /dev/null
    echo "$? $SECONDS" > "$log_dir/$step.status.new"
    mv "$log_dir/$step.status.new" "$log_dir/$step.status"
  ) &
  pid[$step]=$!
}

# Start every step whose needed steps have passed and whose preceding
# steps have ended. A step whose needed step failed fails unrun.
start_ready() {
  local step other ready started=""
  for step in "${steps[@]}"; do
    [ "${state[$step]}" = waiting ] || continue
    ready=1
    for other in ${needs[$step]:-}; do
      case "${state[$other]:-unknown}" in
        passed) ;;
        failed) state[$step]=failed; reason[$step]="not run, because $other failed"; ready=0; break ;;
        unknown) state[$step]=failed; reason[$step]="not run, because it needs $other, which is no CI step"; ready=0; break ;;
        *) ready=0 ;;
      esac
    done
    [ "${state[$step]}" = waiting ] || continue
    for other in ${after[$step]:-}; do
      case "${state[$other]:-unknown}" in
        passed|failed) ;;
        unknown) state[$step]=failed; reason[$step]="not run, because it follows $other, which is no CI step"; ready=0; break ;;
        *) ready=0 ;;
      esac
    done
    if [ $ready -eq 1 ]; then
      start_step "$step"
      started+=" $step"
    fi
  done
  if [ -n "$started" ]; then echo "ci: started$started after $SECONDS s"; fi
}

# Collect the steps that have ended. A step killed before it could write
# its status fails.
collect_ended() {
  local step status seconds
  for step in "${steps[@]}"; do
    [ "${state[$step]}" = running ] || continue
    if [ ! -f "$log_dir/$step.status" ]; then
      kill -0 "${pid[$step]}" 2> /dev/null && continue
      if [ ! -f "$log_dir/$step.status" ]; then
        kill -- -"${pid[$step]}" 2> /dev/null
        echo "ci: $step was killed before it ended" >> "$log_dir/$step.log"
        echo "killed $SECONDS" > "$log_dir/$step.status"
      fi
    fi
    read -r status seconds < "$log_dir/$step.status"
    if [ "$status" = 0 ]; then state[$step]=passed; else state[$step]=failed; fi
    ended[$step]=$seconds
  done
}

# Print the ended steps in the order given. A passed step's log is printed
# whole, a failed one's tail, and the whole log stays in build/ci.
printed=0
passed=0
failed=0
print_ended() {
  local step lines seconds
  while [ $printed -lt ${#steps[@]} ]; do
    step=${steps[$printed]}
    case "${state[$step]}" in passed|failed) ;; *) return ;; esac
    echo "=== ci step $step"
    seconds=0
    if [ -n "${reason[$step]:-}" ]; then
      echo "ci: $step ${reason[$step]}"
    else
      seconds=$((ended[$step] - begun[$step]))
      lines=$(wc -l < "$log_dir/$step.log")
      if [ "${state[$step]}" = passed ] || [ "$lines" -le 200 ]; then
        cat "$log_dir/$step.log"
      else
        echo "ci: last 200 of $lines lines of $log_dir/$step.log"
        tail -n 200 "$log_dir/$step.log"
      fi
    fi
    if [ "${state[$step]}" = passed ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
    echo "$step ${state[$step]} $seconds" >> $log_dir/steps.txt
    echo "=== ci step $step ${state[$step]} after $seconds s"
    printed=$((printed + 1))
  done
}

# Run until every step has ended
while :; do
  collect_ended
  print_ended
  start_ready
  print_ended
  running=0
  waiting=0
  for step in "${steps[@]}"; do
    case "${state[$step]}" in running) running=$((running + 1)) ;; waiting) waiting=$((waiting + 1)) ;; esac
  done
  if [ $running -eq 0 ] && [ $waiting -gt 0 ]; then
    for step in "${steps[@]}"; do
      [ "${state[$step]}" = waiting ] || continue
      state[$step]=failed
      reason[$step]="not run, because its order rules form a loop"
    done
    continue
  fi
  [ $running -eq 0 ] && break
  sleep 2
done

echo "=== ci steps"
while read -r step result seconds; do printf "%-14s %-7s %5s s\n" "$step" "$result" "$seconds"; done < $log_dir/steps.txt
echo "ci steps: wall time $SECONDS s"
echo "ci steps: $passed passed, $failed failed"
[ $failed -eq 0 ]
