#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s"
    tail -30 "$log"
  fi
}

# FUNCTION
step signoff_function signoff run signoff/dpd_tx.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_function

# UNIT TESTS
for test in tests/units/*/run.sh; do
  unit=$(basename "$(dirname "$test")")
  step "unit_$unit" bash "$test"
done

# RESET TERMS OF THE GATED BANKS
step controller_reset_fails make test-controller-reset

# FOUR-STATE RESET
step reset_x make reset-x
step reset_x_fails make test-reset-x

# FLOW TO PLACEMENT
step flow_place make place
step signoff_early signoff run signoff/dpd_tx.toml --early build/dpd_tx/3_place.odb --out build/signoff/ci_early
step floorplan_check make check
step floorplan_check_fails make check-fails
step area_report make area-report AREA_DATABASE=build/dpd_tx/3_place.odb
step area_report_fails make test-area

# SUMMARY
if ((failed)); then
  echo "ci: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
