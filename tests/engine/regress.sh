#!/bin/sh
# ============================================================================
# regress.sh
# Engine unit bench over seeds, thresholds and handshakes
# ============================================================================

set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT"
failures=0

run() {
  if ! COUNT=$1 SEED=$2 MIN_GRADIENT=$3 CHANGE_LIMIT=${7:-16} TEMPLATES=${8:-default} \
      sh tests/engine/run.sh +seed=$2 +isolated=$4 +gap=$5 +ready=$6 > build/engine/regress.log 2>&1; then
    failures=$((failures + 1))
  fi
  vectors=$(grep -E "^[0-9]+ windows, longest" build/engine/regress.log || echo "no vectors")
  summary=$(grep -E "^windows" build/engine/regress.log || echo "no summary")
  verdict=$(grep -E "ENGINE (PASS|FAIL)" build/engine/regress.log || echo "ENGINE FAIL")
  echo "count $1 seed $2 min_gradient $3 isolated $4 gap $5 ready $6 change_limit ${7:-16} templates ${8:-default}:"
  echo "  $vectors"
  echo "  $summary: $verdict"
  case "$verdict" in
    *PASS*) ;;
    *) failures=$((failures + 1)) ;;
  esac
}

run 400 1 320 1 30 100
run 600 2 0 1 0 100
run 600 3 16 0 50 60
run 600 4 100 0 10 5
run 600 5 2000 1 30 100
run 600 6 320 0 0 100
run 400 7 320 0 30 30
run 400 8 16 1 20 100

# Change limit reached, and the active set filled to 16 columns
run 400 9 320 0 20 100 8
run 300 10 0 1 0 100 3
run 200 11 0 1 30 100 31 spike
run 200 12 0 0 10 60 16 spike
run 200 13 16 0 0 100 0 spike
run 200 14 0 1 20 100 31 wide
run 200 15 320 0 10 100 16 twin

if ! sh tests/engine/units.sh > build/engine/units_regress.log 2>&1; then
  failures=$((failures + 1))
fi
grep -E "errors|UNITS" build/engine/units_regress.log || echo "units: no summary"

echo "failures $failures"
test "$failures" -eq 0
