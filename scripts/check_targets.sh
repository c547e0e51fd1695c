#!/usr/bin/env bash
# Targets of kvc_slice or kvc_top that the sign-off command does not measure
# usage: check_targets.sh [--revision A|B] [--spef FILE] [--slice-odb FILE] [--slice-spef FILE]
#          [--base-odb FILE] [--slice-base-odb FILE] [--only GROUP,...] kvc_slice|kvc_top ODB
set -u

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}

usage() {
  echo "usage: $0 [--revision A|B] [--spef FILE] [--slice-odb FILE] [--slice-spef FILE]" \
    "[--base-odb FILE] [--slice-base-odb FILE] [--only floorplan,cells,clocks] kvc_slice|kvc_top ODB" >&2
  exit 2
}

revision=A
spef=""
slice_odb=""
slice_spef=""
base_odb=""
slice_base_odb=""
groups="floorplan,cells,clocks"
while [ $# -gt 0 ]; do
  case $1 in
    --revision) [ $# -ge 2 ] || usage; revision=$2; shift 2 ;;
    --base-odb) [ $# -ge 2 ] || usage; base_odb=$2; shift 2 ;;
    --slice-base-odb) [ $# -ge 2 ] || usage; slice_base_odb=$2; shift 2 ;;
    --spef) [ $# -ge 2 ] || usage; spef=$2; shift 2 ;;
    --slice-odb) [ $# -ge 2 ] || usage; slice_odb=$2; shift 2 ;;
    --slice-spef) [ $# -ge 2 ] || usage; slice_spef=$2; shift 2 ;;
    --only) [ $# -ge 2 ] || usage; groups=$2; shift 2 ;;
    -*) usage ;;
    *) break ;;
  esac
done
[ $# -eq 2 ] || usage
level=$1
odb=$2

# Revision B's work folders sit beside revision A's and hold the database that its ECO
# started from (reva/6_final.odb, flow/revb.mk). Its floorplan is revision A's.
case $revision in
  A) suffix="" ;;
  B)
    suffix=_revb
    work_folder=$(dirname "$odb")/../../../..
    base_odb=${base_odb:-$work_folder/reva/6_final.odb}
    export KVC_FLOORPLAN_ODB=${KVC_FLOORPLAN_ODB:-$work_folder/../$level/results/asap7/$level/base/2_floorplan.odb}
    export KVC_SLICE_VIEWS=${KVC_SLICE_VIEWS:-$work_folder/../kvc_slice_revb/views}
    ;;
  *) usage ;;
esac

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
results=$work/results
: > "$results"

item() {
  printf '%-4s  %-34s %s\n' "$1" "$2" "$3" | tee -a "$results"
}

wanted() {
  case ",$groups," in
    *",$1,"*) return 0 ;;
  esac
  return 1
}

finish() {
  passed=$(grep -c '^PASS' "$results")
  failed=$(grep -c '^FAIL' "$results")
  echo "targets: $level, $passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit $?
}

# Inputs
echo "check_targets: $level revision $revision, $(realpath -m "$odb")"
for group in ${groups//,/ }; do
  case $group in
    floorplan|cells|clocks) ;;
    *) item FAIL "option --only" "unknown group '$group'" ;;
  esac
done
case $level in
  kvc_slice) ;;
  kvc_top)
    slice_odb=${slice_odb:-$(dirname "$odb")/../../../../../kvc_slice$suffix/results/asap7/kvc_slice/base/$(basename "$odb")}
    [ -r "$slice_odb" ] || item FAIL "slice database" "cannot read '$slice_odb'"
    if [ $revision = B ]; then
      slice_base_odb=${slice_base_odb:-$(dirname "$slice_odb")/../../../../reva/6_final.odb}
    fi
    if [ -n "$slice_base_odb" ] && [ ! -r "$slice_base_odb" ]; then
      item FAIL "slice ECO start" "cannot read '$slice_base_odb'"
    fi
    if [ -z "$slice_spef" ] && [ -r "${slice_odb%.odb}.spef" ]; then
      slice_spef=${slice_odb%.odb}.spef
    fi
    if [ -n "$slice_spef" ] && [ ! -r "$slice_spef" ]; then
      item FAIL "slice SPEF" "cannot read '$slice_spef'"
    fi
    ;;
  *) item FAIL "level" "'$level' is neither kvc_slice nor kvc_top" ;;
esac
[ -r "$odb" ] || item FAIL "database" "cannot read '$odb'"
if [ -n "$base_odb" ] && [ ! -r "$base_odb" ]; then
  item FAIL "ECO start" "cannot read '$base_odb'"
fi
if [ -n "$spef" ] && [ ! -r "$spef" ]; then
  item FAIL "SPEF" "cannot read '$spef'"
fi
for tool in openroad make; do
  command -v $tool > /dev/null || item FAIL "tool" "$tool not found"
done
if grep -q '^FAIL' "$results"; then
  finish
fi

# Floorplan targets, from the floorplan check with the chains required
if wanted floorplan; then
  if [ $level = kvc_slice ]; then
    names=("utilization" "scan chains stitched" "scan chain length" "scan chain balance")
    KVC_REQUIRE_CHAINS=1 bash "$root/scripts/check_floorplan.sh" $level "$odb" > "$work/floorplan.log" 2>&1
  else
    names=("gap between nw and ne" "gap between sw and se" "scan chains stitched" "scan chain length" "scan chain balance")
    KVC_REQUIRE_CHAINS=1 bash "$root/scripts/check_floorplan.sh" $level "$odb" "$slice_odb" > "$work/floorplan.log" 2>&1
  fi
  floorplan_items() {
    awk -v names="$1" -v mode="$2" '
      BEGIN { split(names, list, "|"); for (i in list) known[list[i]] = 1 }
      $1 == "PASS" || $1 == "FAIL" {
        name = substr($0, 7, 34)
        sub(/ +$/, "", name)
        if (mode == "known" && name in known) print
        if (mode == "other" && $1 == "FAIL" && !(name in known)) print
      }' "$work/floorplan.log"
  }
  all_names="scan chains|$(IFS='|'; echo "${names[*]}")"
  floorplan_items "scan chains" known | tee -a "$results"
  open_chains=$(floorplan_items "scan chains stitched" known | grep -c '^FAIL')
  for name in "${names[@]}"; do
    line=$(floorplan_items "$name" known | head -1)
    # Lengths of a partly stitched set of chains say nothing about the open ones
    if [ -n "$line" ] && [ "$open_chains" -gt 0 ] && [[ $name == "scan chain "* ]]; then
      line=$(echo "$line" | sed 's/^PASS/FAIL/; s/$/, over the stitched chains only/')
    fi
    if [ -n "$line" ]; then
      echo "$line" | tee -a "$results"
    else
      item FAIL "$name" "not reported by check_floorplan"
    fi
  done
  others=$(floorplan_items "$all_names" other)
  if [ -n "$others" ]; then
    echo "NOTE  other items that check_floorplan failed (not targets here):"
    echo "$others" | sed 's/^/      /'
  fi
fi

# Library lists and wire parasitics of a level's flow
flow_variable() {
  make -s -f "$flow_home/Makefile" DESIGN_CONFIG="$root/flow/$1/config.mk" WORK_HOME="$work/flow" \
    KVC_SLICE_VIEWS="${KVC_SLICE_VIEWS:-$root/build/kvc_slice/views}" print-$2 2> /dev/null \
    | sed -n "s/^$2: //p"
}

# One OpenROAD session: part, corner, libraries, and the level with its database
# and SPEF when they are not the ones checked
session() {
  local log=$work/$1_$2.log
  local session_level=${4:-$level}
  KVC_LEVEL=$session_level KVC_PART=$1 KVC_CORNER=$2 KVC_LIBS="$3" KVC_ODB=${5:-$odb} \
    KVC_SLICE_ODB=$slice_odb KVC_SPEF=${6-$spef} KVC_SLICE_INSERTION="${2:+${insertion[$2]:-}}" \
    KVC_BASE_ODB=$base_odb KVC_SLICE_BASE_ODB=$slice_base_odb \
    KVC_SDC=$root/flow/$session_level/$session_level$suffix.sdc KVC_WIRE_RC=$root/flow/scripts/wire_rc.tcl \
    PLATFORM_DIR=$platform_dir \
    timeout 1800 openroad -exit -no_init -no_splash -threads 1 "$root/scripts/check_targets.tcl" > "$log" 2>&1
  echo $? > "$log.status"
}

collect() {
  local log=$work/$1_$2.log
  grep -E '^(PASS|FAIL|NOTE|INFO)  ' "$log" | tee -a "$results"
  if [ "$(cat "$log.status")" -ne 0 ] || ! grep -q "^check_targets: $1 done$" "$log"; then
    item FAIL "$1 session${2:+ ($2)}" "exit $(cat "$log.status") before its end, last lines:"
    tail -5 "$log" | sed 's/^/      /'
  elif grep -q '^FAIL' "$log"; then
    grep -E '^\[ERROR' "$log" | head -3 | sed 's/^/      /'
  fi
}

platform_dir=""
declare -A insertion=()
if wanted cells; then
  session cells "" ""
  collect cells ""
fi

# Clocks, the slow and the fast corner side by side
corner_libraries() {
  local libraries missing=""
  libraries=$(flow_variable $1 $(echo $2 | tr a-z A-Z)_LIB_FILES)
  for library in $libraries; do
    [ -r "$library" ] || missing="$missing $library"
  done
  if [ -z "$libraries" ] || [ -n "$missing" ]; then
    item FAIL "$1 $2 libraries" "${missing:- none from the flow settings}" >&2
    return 1
  fi
  echo $libraries
}

if wanted clocks; then
  platform_dir=$(flow_variable $level PLATFORM_DIR)
  [ -d "$platform_dir" ] || item FAIL "flow settings" "no platform directory from $root/flow/$level/config.mk"
fi

# The slice's own insertion, for the top's skew
if wanted clocks && [ -d "$platform_dir" ] && [ $level = kvc_top ]; then
  corners=()
  for corner in slow fast; do
    libraries=$(corner_libraries kvc_slice $corner) || continue
    session insertion $corner "$libraries" kvc_slice "$slice_odb" "$slice_spef" &
    corners+=($corner)
  done
  wait
  for corner in "${corners[@]}"; do
    collect insertion $corner
    insertion[$corner]=$(grep '^INSERTION ' "$work/insertion_$corner.log" | cut -d' ' -f2- | paste -sd';')
  done
fi

if wanted clocks && [ -d "$platform_dir" ]; then
  corners=()
  for corner in slow fast; do
    libraries=$(corner_libraries $level $corner) || continue
    session clocks $corner "$libraries" &
    corners+=($corner)
  done
  wait
  for corner in "${corners[@]}"; do
    collect clocks $corner
  done
fi

finish
