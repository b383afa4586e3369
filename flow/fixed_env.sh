#!/bin/bash
# ============================================================================
# fixed_env.sh
# A layout tool run with the flow's own variables only
# ============================================================================

# Usage: flow/fixed_env.sh COMMAND [ARG...]
#
# OpenROAD's placement depends on the process's environment, not only on
# its inputs: two runs of the partition's place_global stage from one
# database, alike but for one unrelated variable of 700 characters, placed
# the cells apart from the second placement's first iteration on. A
# rebuild in another session, or in CI with its own variables, therefore
# gave another layout. Every layout stage runs through this script, which
# passes the flow's own variables in a fixed order with a fixed PATH and
# HOME, and nothing else. The stages give their paths relative to the
# repository's root, so the folder of the checkout does not enter either.

set -euo pipefail
args=(PATH=/usr/local/bin:/usr/bin:/bin HOME=/tmp)
for name in $(compgen -e | LC_ALL=C sort); do
  case $name in
    BUILD_DIR | SDC_FILE | NUM_CORES | RULES_DIR | FLOW_HOME | PDK_ROOT | PYTHON_EXE | SIGNOFF_SDC_TCL | \
    FIT_DIR | FIT_VIEWS | ECO_PASS | CORNER | VIEWS_STAGE | MAP_STAGE | DB | REPORT | ABSTRACT_LEF | \
    START_DB | PROBE_DIR | MACRO_PLACE_HALO | MAX_ROUTING_LAYER | FLOORPLAN_SCAN | RC_*)
      args+=("$name=${!name}")
      ;;
  esac
done
exec env -i "${args[@]}" "$@"
