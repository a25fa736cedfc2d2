#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
export DESIGN=${DESIGN:-dpd_tx}
build=${1:-${BUILD:-build/$DESIGN}}
design_json=${2:-${DESIGN_JSON:-design.json}}
work=${BREAKDOWN_WORK:-$build/breakdown}/missing_activity
rm -rf "$work"
mkdir -p "$work/empty"

if [ ! -f "$build/6_final.odb" ] || [ ! -f "$build/6_final.spef" ]; then
  echo "no final database or SPEF in $build: run make finish first"
  echo "0 passed, 2 failed"
  exit 1
fi

# The real database with a workload SAIF that does not exist, then a build folder without a database.
BREAKDOWN_WORK=$work/run BREAKDOWN_ACTIVITY=$work/missing.saif \
  scripts/power_breakdown.sh "$build" "$design_json" > "$work/activity.log" 2>&1
activity_status=$?
BREAKDOWN_WORK=$work/run scripts/power_breakdown.sh "$work/empty" "$design_json" > "$work/database.log" 2>&1
database_status=$?
grep -h "^power breakdown" "$work/activity.log" "$work/database.log"

passed=0
if [ $activity_status -ne 0 ] && grep -q "^power breakdown: FAIL, no workload activity $work/missing.saif" "$work/activity.log"; then
  passed=$((passed + 1))
else
  echo "the breakdown did not reject the missing workload activity"
fi
if [ $database_status -ne 0 ] && grep -q "^power breakdown: FAIL, no database $work/empty/6_final.odb" "$work/database.log"; then
  passed=$((passed + 1))
else
  echo "the breakdown did not reject the missing database"
fi
echo "$passed passed, $((2 - passed)) failed"
[ $passed -eq 2 ]
