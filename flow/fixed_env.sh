#!/bin/bash
# ============================================================================
# fixed_env.sh
# A layout tool run with the flow's own variables, in a folder of fixed name
# ============================================================================

# Usage: flow/fixed_env.sh COMMAND [ARG...]   (from the repository's root)
#
# OpenROAD's placement depends on the process, not only on its inputs: the
# partition's place_global stage, run from one database, placed the cells
# apart from its second placement's first iteration on when one unrelated
# variable of 700 characters was added, and again when the checkout's
# folder was 57 characters longer. A rebuild elsewhere would therefore give
# another layout. Every layout stage runs through this script. It passes
# the flow's own variables in a fixed order with a fixed PATH and HOME and
# nothing else, and it runs the command in a mount namespace of its own in
# which the checkout is mounted at LAYOUT_ROOT and is the working folder,
# so that every path that the tool sees is the same in every checkout. The
# stages give their paths relative to the repository's root. The build
# folder must lie inside the checkout for this (a link to a folder elsewhere
# works, but its target's name then enters the paths).

set -euo pipefail
readonly LAYOUT_ROOT=/mnt/psd-checkout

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

if [[ ! -f flow/fixed_env.sh ]]; then
  echo "fixed_env.sh: run from the repository's root" >&2
  exit 2
fi

# The namespace's mounts are private to it and end with it. A tmpfs over
# /mnt gives the mount point, so nothing is made outside the namespace.
exec unshare --mount --propagation private -- /bin/bash -euo pipefail -c '
  checkout=$PWD
  mount -t tmpfs -o size=1m psd-layout /mnt
  mkdir -p "$0"
  mount --bind "$checkout" "$0"
  cd "$0"
  exec env -i "$@"
' "$LAYOUT_ROOT" "${args[@]}" "$@"
