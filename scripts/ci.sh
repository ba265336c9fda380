#!/usr/bin/env bash
# Runs the landing checks in order and counts them; every step runs even after a failure.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED"
  fi
}

step model make model-test
step function make function
step xsim make xsim
step place make place
step early make early
step scan make scan-sim-placed
step place-strip make place-strip
step floorplan make check-floorplan

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
