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

# HAND-OFF VIEWS
# Built before the sign-off command, which compares the committed text views with them.
step views make views
step view_check make view-check
step view_check_fails make test-view-check

# SIGN-OFF COMMAND
step signoff signoff run signoff/dpd_tx.toml -j 8 --out build/signoff/dpd_tx ${SIGNOFF_FLAGS:-}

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

# TIMING TABLES
step exception_report make exception-report
step gate_report make gate-report
step hold_buffers make hold-buffers
step tables_fail make test-tables

# POWER BREAKDOWN AND LOCKSTEP
step breakdown make breakdown
step breakdown_fails make test-breakdown
step lockstep make lockstep
step lockstep_fails make test-lockstep
step controller_reset_fails make test-controller-reset

# SUMMARY
if ((failed)); then
  echo "signoff: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed in $((SECONDS / 60)) minutes"
((failed == 0))
