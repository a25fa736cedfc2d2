#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
export DESIGN=${DESIGN:-dpd_tx}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export BUILD=${BUILD:-build/$DESIGN}
built=${1:-$BUILD/4_cts.odb}
work=$BUILD/tests/clock_moved_tap
mkdir -p "$work"

if [ ! -f "$built" ]; then
  echo "no database with a clock tree $built: run make cts first"
  echo "0 passed, 1 failed"
  exit 1
fi

openroad -python -exit tests/cases/clock_moved_tap/make_input.py "$built" "$work/moved.odb" > "$work/make_input.log" 2>&1
DATABASE=$work/moved.odb CORNER=SS MODE=func openroad -no_init -exit scripts/clock_report.tcl > "$work/report.log" 2>&1
status=$?
grep -E "^tap|^clk_core|clock report" "$work/report.log"

if [ $status -ne 0 ] && grep -q "^tap spread, four regional gates .* missed" "$work/report.log"; then
  echo "1 passed, 0 failed"
  exit 0
fi
echo "the clock report did not reject the moved tap"
echo "0 passed, 1 failed"
exit 1
