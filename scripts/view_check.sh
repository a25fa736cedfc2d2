#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
export DESIGN=${DESIGN:-dpd_tx}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
database=${1:-build/$DESIGN/6_final.odb}
views=${2:-views}
work=${3:-build/$DESIGN/view_check}
timing=${4:-}
mkdir -p "$work"

if [ ! -f "$database" ]; then
  echo "view check: no database $database"
  exit 1
fi

# OWN TIMING
# One OpenROAD session a corner and mode, three at a time. A folder of figures from an earlier run on
# the same database may be given instead.
if [ -z "$timing" ]; then
  timing=$work/timing
  mkdir -p "$timing"
  rm -f "$timing"/timing_*.txt
  status=0
  for mode in func shift; do
    sessions=()
    for corner in SS TT FF; do
      BUILD=$work DATABASE=$database CORNER=$corner MODE=$mode OUTPUT=$timing/timing_${mode}_$corner.txt \
        openroad -no_init -exit -threads 4 scripts/view_timing.tcl > "$work/timing_${mode}_$corner.log" 2>&1 &
      sessions+=($!)
    done
    for session in "${sessions[@]}"; do
      wait "$session" || status=1
    done
  done
  if [ $status -ne 0 ]; then
    for log in "$work"/timing_*.log; do
      grep -q "port figures in" "$log" || { echo "view check: $log"; tail -5 "$log"; }
    done
    echo "view check: FAIL, an own timing session failed"
    exit 1
  fi
fi

# COMPARISON
openroad -python -exit scripts/view_check.py --database "$database" --views "$views" --timing "$timing" \
  --table "$work/view_check.rst" --pins "$work/pin_table.rst"
