#!/bin/sh
# ============================================================================
# units.sh
# Build and run the unit checks of the iterative parts
# ============================================================================

set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD="$ROOT/build/engine"
mkdir -p "$BUILD"
cd "$ROOT"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module units_tb -Irtl --Mdir "$BUILD/units" -o units_tb \
  tests/engine/units_tb.v rtl/fit_cholesky.v rtl/fit_engine_multiply.v rtl/fit_engine_add.v > "$BUILD/units.log" 2>&1 || {
  tail -30 "$BUILD/units.log"; exit 1; }

"$BUILD/units/units_tb" | tee "$BUILD/units_run.log"
grep -q "UNITS PASS" "$BUILD/units_run.log"
