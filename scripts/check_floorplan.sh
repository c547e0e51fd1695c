#!/usr/bin/env bash
# Floorplan and scan checks on a placed kvc_slice or kvc_top database
# usage: check_floorplan.sh LEVEL PLACED_ODB [SLICE_PLACED_ODB]
set -u

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)

if [ $# -lt 2 ]; then
  echo "usage: $0 kvc_slice|kvc_top PLACED_ODB [SLICE_PLACED_ODB]" >&2
  exit 2
fi
level=$1
odb=$2

case $level in
  kvc_slice) ;;
  kvc_top)
    # The slice run sits beside the top run unless named.
    slice_odb=${3:-$(dirname "$odb")/../../../../../kvc_slice/results/asap7/kvc_slice/base/3_place.odb}
    export KVC_SLICE_ODB=$slice_odb
    ;;
  *)
    echo "FAIL  level '$level' is neither kvc_slice nor kvc_top"
    exit 1
    ;;
esac

if ! command -v openroad > /dev/null; then
  echo "FAIL  openroad not found"
  exit 1
fi

export KVC_LEVEL=$level KVC_ODB=$odb KVC_CONFIG=$root/flow/$level/config.mk
# The utilization target is judged on the floorplan database beside the placed one
export KVC_FLOORPLAN_ODB=${KVC_FLOORPLAN_ODB:-$(dirname "$odb")/2_floorplan.odb}
log=$(mktemp)
trap 'rm -f "$log"' EXIT
timeout 600 openroad -exit -no_init -no_splash -threads 1 "$root/scripts/check_floorplan.tcl" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# A run that stops before its summary has not passed
if [ $status -eq 0 ] && ! grep -q '^floorplan: [0-9]* passed, 0 failed$' "$log"; then
  status=1
fi
if [ $status -ne 0 ]; then
  echo "check_floorplan: $level failed (exit $status)"
fi
exit $status
