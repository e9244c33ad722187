#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks

set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_logs
threads=${SIGNOFF_THREADS:-8}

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

# Build both levels to GDS and write the hand-off views
step layout make --no-print-directory handoff

# Run the sign-off command on the bank, then on the top
# The top reads the bank's verdict, so the bank goes first. Each run adds its row to runs/signoff.csv at its
# end, which is committed with the layout it judged.
step signoff-bank signoff run signoff/rse_bank.toml -j "$threads" --record
step signoff-top signoff run signoff/rse.toml -j "$threads" --record

# Run the project's own checks on the routed top
for check in scan-shift flat-timing reset-four-state clock-report targets test-targets acceptance; do
  step "$check" make --no-print-directory "$check"
done

echo "signoff: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
