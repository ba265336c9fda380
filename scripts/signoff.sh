#!/usr/bin/env bash
# Builds an outline to GDS, then runs sign-off and the project's own checks on it; every step runs even after a failure.
set -uo pipefail
cd "$(dirname "$0")/.."
outline=${1:-base}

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

if [ "$outline" = base ]; then
  step gds make gds
  step image make layout-image
  step signoff make signoff-run
  step handoff make handoff
  step clocks make clock-report
  step regions make check-floorplan-final
  step scan make scan-sim
  step xsim make xsim
  step xsim-final make xsim-final
else
  step gds make gds-strip
  step image make layout-image-strip
  step signoff make signoff-run-strip
  step handoff make handoff-strip
  step clocks make clock-report-strip
  step regions make check-floorplan-final-strip
  step scan make scan-sim-strip
  step xsim-final make xsim-final-strip
fi

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "signoff ($outline): $passed passed, $failed failed"
[ "$failed" -eq 0 ]
