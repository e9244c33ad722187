#!/usr/bin/env bash
# Sign-off of both levels, the ECO and the project's own checks

set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_logs
threads=${SIGNOFF_THREADS:-8}

passed=0
failed=0
failures=()

# Run one step, keep its log and go on after a failure
step() {
  local name=$1
  shift
  echo "signoff: step $name: $*"
  local start=$SECONDS
  if "$@" > "build/signoff_logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: step $name FAILED in $((SECONDS - start)) s; last lines of build/signoff_logs/$name.log:"
    tail -30 "build/signoff_logs/$name.log"
  fi
  grep -h "^SIGNOFF " "build/signoff_logs/$name.log" | tail -1 || true
}

# Build both levels to GDS, apply the ECO and write the hand-off views
# The ECO's sign-off also reads the patched copy of the sources and their synthesis, which the layout
# does not need, so they are made here.
step layout make --no-print-directory handoff eco-synth

# Run the sign-off command on the bank, on the top of release 1.1 and on the ECO
# The tops read the bank's verdict. Each run adds its row to runs/signoff.csv, which is committed with the
# layout it judged.
step signoff-bank signoff run signoff/rse_bank.toml -j "$threads" --record
step signoff-top signoff run signoff/rse.toml -j "$threads" --record
step signoff-eco signoff run signoff/rse_eco_1.toml -j "$threads" --record

# Run the project's own checks on the ECO database
for check in scan-shift flat-timing reset-four-state clock-report targets eco-acceptance; do
  step "$check" make --no-print-directory "$check"
done

echo "signoff: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
