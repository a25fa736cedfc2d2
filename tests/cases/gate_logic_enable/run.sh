#!/bin/bash
set -u
cd "$(dirname "$0")/../../.."
export DESIGN=${DESIGN:-dpd_tx}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export BUILD=${BUILD:-build/$DESIGN}
built=${1:-$BUILD/4_cts.odb}
work=$BUILD/tests/gate_logic_enable
mkdir -p "$work"

if [ ! -f "$built" ]; then
  echo "no database with a clock tree $built: run make cts first"
  echo "0 passed, 1 failed"
  exit 1
fi

openroad -python -exit tests/cases/gate_logic_enable/make_input.py "$built" "$work/logic.odb" > "$work/make_input.log" 2>&1
DATABASE=$work/logic.odb CORNER=SS openroad -no_init -exit -threads 4 scripts/gate_report.tcl > "$work/report.log" 2>&1
status=$?
grep "gate report" "$work/report.log"

if [ $status -ne 0 ] && grep -q "drives u_gate_tbl.u_icg/ENA, which takes a register with no logic between" "$work/report.log"; then
  echo "1 passed, 0 failed"
  exit 0
fi
echo "the gate report did not reject logic before a regional gate"
echo "0 passed, 1 failed"
exit 1
