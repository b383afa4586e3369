#!/bin/sh
# ============================================================================
# run.sh
# Build and run the engine unit bench
# ============================================================================

set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD="$ROOT/build/engine"
SRAM="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$BUILD"
cd "$ROOT"

python3 tests/engine/vectors.py --count "${COUNT:-400}" --seed "${SEED:-1}" --min-gradient "${MIN_GRADIENT:-320}" \
  --change-limit "${CHANGE_LIMIT:-16}" --templates "${TEMPLATES:-default}" --out "$BUILD/vectors.hex"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module engine_tb -Irtl --Mdir "$BUILD/obj" -o engine_tb \
  tests/engine/engine_tb.v rtl/fit_engine*.v rtl/fit_correlator.v rtl/fit_active_set.v \
  rtl/fit_cholesky.v rtl/fit_solve.v rtl/fit_mac.v rtl/sram_1p.v \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v" > "$BUILD/build.log" 2>&1 || {
  tail -30 "$BUILD/build.log"; exit 1; }

"$BUILD/obj/engine_tb" "$@"
