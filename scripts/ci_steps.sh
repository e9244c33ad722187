#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

# Run one step and keep its log
step() {
  local name=$1
  shift
  echo "ci: step $name: $*"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: step $name FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
    tail -40 "build/ci/$name.log"
  fi
  grep -h "^SIGNOFF \|^PASS \|^FAIL \|^OPEN \|EQUIVALENT\|check_floorplan:\|^sweep:" "build/ci/$name.log" | tail -40 || true
}

step signoff-bank make --no-print-directory ci-signoff-bank
step signoff-top make --no-print-directory ci-signoff-top
step flow-to-placement make --no-print-directory ci-flow
step signoff-early make --no-print-directory ci-early
step floorplan-targets make --no-print-directory ci-floorplan
step random-sweep make --no-print-directory sweep
step four-state-bench make --no-print-directory bench-four-state
step checkpoint-upsets make --no-print-directory bench-checkpoint-upset

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
