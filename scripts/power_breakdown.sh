#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
export DESIGN=${DESIGN:-dpd_tx}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export BUILD=${1:-${BUILD:-build/$DESIGN}}
design_json=${2:-${DESIGN_JSON:-design.json}}
work=${BREAKDOWN_WORK:-$BUILD/breakdown}
database=$BUILD/6_final.odb
spef=$BUILD/6_final.spef
began=$SECONDS

fail() {
  echo "power breakdown: FAIL, $*"
  exit 1
}

# INPUTS
# The workload activity and the full-load figure come from the last receive-slot power run in the
# same build folder, which wrote the pin SAIF of its full-load window.
rxslot=${RXSLOT_WORK:-$BUILD/rxslot_power}/rxslot
activity=${BREAKDOWN_ACTIVITY:-$rxslot/full_pins.saif}
full_log=$rxslot/power_full.log

for tool in openroad python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$database" ] || fail "no database $database"
[ -f "$spef" ] || fail "no SPEF $spef"
[ -f "$design_json" ] || fail "no design file $design_json"
[ -f "$activity" ] || fail "no workload activity $activity, run make rxslot-power BUILD=$BUILD first"
[ -f "$full_log" ] || fail "no full-load power log $full_log, run make rxslot-power BUILD=$BUILD first"
grep -q "^parasitics: $spef\$" "$full_log" || fail "$full_log was not made with $spef"
[ "$activity" -nt "$database" ] || fail "$activity is older than $database, run make rxslot-power BUILD=$BUILD again"
full_mw=$(awk '/^standard cells: / {print $3}' "$full_log")
[ -n "$full_mw" ] || fail "no standard-cell figure in $full_log"
mkdir -p "$work" || fail "cannot make $work"
echo "build: $BUILD"
echo "activity: $activity"

# INSTANCE POWER
DATABASE=$database SPEF=$spef ACTIVITY=$activity INSTANCE_POWER=$work/instance_power.txt \
  openroad -no_init -exit -threads 2 scripts/power_breakdown.tcl > "$work/power.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "^instance power: " "$work/power.log"; then
  grep "^power breakdown: " "$work/power.log" || tail -5 "$work/power.log"
  fail "instance power failed, see $work/power.log"
fi

# BREAKDOWN
openroad -python -exit scripts/power_breakdown.py "$database" "$work/instance_power.txt" "$design_json" "$full_mw" \
  > "$work/breakdown.log" 2>&1
status=$?
sed -n '/^database: /,$p' "$work/breakdown.log"
if [ $status -ne 0 ] || ! grep -q "^power breakdown passed: " "$work/breakdown.log"; then
  grep "^power breakdown: FAIL" "$work/breakdown.log" || tail -5 "$work/breakdown.log"
  fail "breakdown failed, see $work/breakdown.log"
fi
echo "runtime: $((SECONDS - began)) s"
