#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/signoff_logs

step() {
  local name=$1
  shift
  local log=build/signoff_logs/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: $name FAILED in $((SECONDS - start)) s"
  fi
  tail -4 "$log"
}

# FLOW TO GDS
step flow make finish

# SIGN-OFF COMMAND
step signoff signoff run signoff/dpd_tx.toml -j 8 --out build/signoff/dpd_tx

# OWN CHECKS
step clock_report make clock-report
step clock_report_fails make test-clock
step scan_shift make scan-shift
step scan_shift_fails make test-scan
step reset_x make reset-x
step reset_x_fails make test-reset-x
step rxslot_power make rxslot-power
step rxslot_power_fails make test-rxslot-power
step area_report make area-report
step area_report_fails make test-area

# HAND-OFF VIEWS
step views make views

# SUMMARY
if ((failed)); then
  echo "signoff: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
