#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
export DESIGN=${DESIGN:-dpd_tx}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export BUILD=${BUILD:-build/$DESIGN}
database=${1:-$BUILD/6_final.odb}
work=$BUILD/tests/exception_matches_nothing
mkdir -p "$work"

if [ ! -f "$database" ]; then
  echo "no routed database $database: run make finish first"
  echo "0 passed, 1 failed"
  exit 1
fi

# No path runs from clk_obs to clk_ring, so this bound covers nothing.
cp constraints/${DESIGN}_func.sdc "$work/unmatched.sdc"
cat >> "$work/unmatched.sdc" <<'SDC'
# Observation side to the ring node, bounded to one core period.
set_max_delay 940 -ignore_clock_latency -from [get_clocks clk_obs] -to [get_clocks clk_ring]
SDC

DATABASE=$database SDC=$work/unmatched.sdc MODE=func CORNER=SS \
  openroad -no_init -exit -threads 4 scripts/exception_report.tcl > "$work/report.log" 2>&1
status=$?
grep "exception report" "$work/report.log"

if [ $status -ne 0 ] && grep -q "clk_obs\] -to \[get_clocks clk_ring\]' matches no path" "$work/report.log"; then
  echo "1 passed, 0 failed"
  exit 0
fi
echo "the exception report did not reject the exception that matches nothing"
echo "0 passed, 1 failed"
exit 1
