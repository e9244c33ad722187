#!/usr/bin/env bash
# Sign-off of both levels, the ECO and the project's own checks

set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_logs
threads=${SIGNOFF_THREADS:-8}
top_threads=${SIGNOFF_TOP_THREADS:-7}

passed=0
failed=0
failures=()

# Run one step and keep its log
run_step() {
  local name=$1
  shift
  echo "signoff: step $name: $*"
  local start=$SECONDS
  local status=0
  "$@" > "build/signoff_logs/$name.log" 2>&1 || status=$?
  if [ "$status" -eq 0 ]; then
    echo "signoff: step $name passed in $((SECONDS - start)) s"
  else
    echo "signoff: step $name FAILED in $((SECONDS - start)) s; last lines of build/signoff_logs/$name.log:"
    tail -30 "build/signoff_logs/$name.log"
  fi
  grep -h "^SIGNOFF " "build/signoff_logs/$name.log" | tail -1 || true
  return "$status"
}

# Count a step's result
count() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$1")
  fi
}

# Run one step, count it and go on after a failure
step() {
  local status=0
  run_step "$@" || status=$?
  count "$1" "$status"
}

# Run two steps side by side, each with its own log, and count both
step_pair() {
  local first=$1 second=$2
  shift 2
  local first_command=() second_command=()
  while [ "$1" != "--" ]; do first_command+=("$1"); shift; done
  shift
  second_command=("$@")
  run_step "$first" "${first_command[@]}" > "build/signoff_logs/$first.summary" 2>&1 &
  local first_pid=$!
  run_step "$second" "${second_command[@]}" > "build/signoff_logs/$second.summary" 2>&1 &
  local second_pid=$!
  local first_status=0 second_status=0
  wait "$first_pid" || first_status=$?
  wait "$second_pid" || second_status=$?
  cat "build/signoff_logs/$first.summary" "build/signoff_logs/$second.summary"
  count "$first" "$first_status"
  count "$second" "$second_status"
}

# Build both levels to GDS, apply the ECO and write the hand-off views
# The ECO's sign-off also reads the patched copy of the sources and their synthesis, which the layout
# does not need, so they are made here.
step layout make --no-print-directory handoff eco-synth

# Run the sign-off command on the bank, on the top of release 1.1 and on the ECO
# Both tops read the bank's verdict, so the bank goes first; the two tops then run side by side, each
# with half the threads (about 12 GB each). Each run adds its row to runs/signoff.csv at its end, which is
# committed with the layout it judged.
step signoff-bank signoff run signoff/rse_bank.toml -j "$threads" --record
step_pair signoff-top signoff-eco \
  signoff run signoff/rse.toml -j "$top_threads" --record -- \
  signoff run signoff/rse_eco_1.toml -j "$top_threads" --record

# Run the project's own checks on the ECO database
for check in scan-shift flat-timing reset-four-state clock-report targets eco-acceptance eco-rule-spacing \
  test-eco-rule-spacing; do
  step "$check" make --no-print-directory "$check"
done

echo "signoff: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
