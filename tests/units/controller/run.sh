#!/bin/sh
set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD="$ROOT/build/controller"
CYCLES=40000
INIT_LATENCY=40

export PYTHONDONTWRITEBYTECODE=1
mkdir -p "$BUILD"
cd "$ROOT"

GUARD=$(sed -n 's/.*localparam int GUARD = \([0-9]*\);.*/\1/p' rtl/dpd_slot_sequencer.sv)
DRAIN=$(sed -n 's/.*localparam int DRAIN_CYCLES = \([0-9]*\);.*/\1/p' rtl/dpd_slot_sequencer.sv)

python3 tests/units/controller/gen_vectors.py --cycles "$CYCLES" --init-latency "$INIT_LATENCY" \
  --out "$BUILD/slot_vectors.hex"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -GGUARD="$GUARD" -GDRAIN_CYCLES="$DRAIN" -GINIT_LATENCY="$INIT_LATENCY" -GVECTOR_CYCLES="$CYCLES" \
  --top-module controller_tb --Mdir "$BUILD/obj" -o controller_tb \
  rtl/dpd_tx_pkg.sv rtl/dpd_sync.sv rtl/dpd_clock_gate.sv tests/units/clock_gate_cell.v rtl/dpd_slot_sequencer.sv rtl/dpd_adapt_control.sv \
  rtl/dpd_capture_request.sv rtl/dpd_regfile.sv rtl/dpd_ring_core_port.sv rtl/dpd_controller.sv \
  tests/units/controller/controller_tb.sv > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }

rm -f "$BUILD/adapt_trace.txt"
"$BUILD/obj/controller_tb" +verilator+quiet > "$BUILD/run.log" 2>&1 || true
grep -v '^- ' "$BUILD/run.log" | grep -v ' passed, [0-9]* failed$' || true

RESULT=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$BUILD/run.log" | tail -n 1)
if [ -z "$RESULT" ]; then
  RESULT="0 passed, 1 failed"
fi

# ADAPTATION SEQUENCE AGAINST THE MODEL
PASSED=${RESULT%% passed*}
FAILED=${RESULT#*passed, }
FAILED=${FAILED%% failed}
if [ -f "$BUILD/adapt_trace.txt" ] && python3 tests/units/controller/check_adapt_trace.py "$BUILD/adapt_trace.txt"; then
  PASSED=$((PASSED + 1))
else
  echo "FAIL adaptation sequence trace against the model"
  FAILED=$((FAILED + 1))
fi
RESULT="$PASSED passed, $FAILED failed"
echo "$RESULT"
case "$RESULT" in
  *" passed, 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
