#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
export DESIGN=${DESIGN:-dpd_tx}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export BUILD=${BUILD:-build/$DESIGN}
work=$BUILD/tests/gate_missing_database
mkdir -p "$work"
rm -f "$work/missing.odb"

DATABASE=$work/missing.odb CORNER=SS openroad -no_init -exit -threads 4 scripts/gate_report.tcl > "$work/report.log" 2>&1
status=$?
grep "gate report" "$work/report.log"

if [ $status -ne 0 ] && grep -q "gate report: no file $work/missing.odb" "$work/report.log"; then
  echo "1 passed, 0 failed"
  exit 0
fi
echo "the gate report ran without its database"
echo "0 passed, 1 failed"
exit 1
