#!/usr/bin/env bash
# Flat timing of kvc_top with its four slices as netlists, in OpenSTA
# usage: flat_timing.sh [--revision A|B] [--build DIR] [--estimate] [--out DIR] [--hold-list PS] [TOP_ODB SLICE_ODB [TOP_SPEF SLICE_SPEF]]
# --hold-list PS also writes hold_list_MODE_CORNER.txt: each hold endpoint under PS ps, with the
# top's pin where a delay cell would go (read by the top's last ECO round)
set -u

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}

usage() {
  echo "usage: $0 [--revision A|B] [--build DIR] [--estimate] [--out DIR] [--hold-list PS] [TOP_ODB SLICE_ODB [TOP_SPEF SLICE_SPEF]]" >&2
  exit 2
}

revision=A
build=$root/build
estimate=0
out=""
hold_list=""
while [ $# -gt 0 ]; do
  case $1 in
    --revision) [ $# -ge 2 ] || usage; revision=$2; shift 2 ;;
    --build) [ $# -ge 2 ] || usage; build=$2; shift 2 ;;
    --estimate) estimate=1; shift ;;
    --out) [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
    --hold-list) [ $# -ge 2 ] && [[ $2 =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || usage; hold_list=$2; shift 2 ;;
    -*) usage ;;
    *) break ;;
  esac
done
case $# in
  0|2|4) ;;
  *) usage ;;
esac

# Each revision's work folders (flow/flow.mk, flow/revb.mk) and constraints
case $revision in
  A) suffix="" ;;
  B) suffix=_revb ;;
  *) usage ;;
esac
out=${out:-$build/flat_timing$suffix}
top_odb=${1:-$build/kvc_top$suffix/results/asap7/kvc_top/base/6_final.odb}
slice_odb=${2:-$build/kvc_slice$suffix/results/asap7/kvc_slice/base/6_final.odb}
top_spef=${3:-${top_odb%.odb}.spef}
slice_spef=${4:-${slice_odb%.odb}.spef}
sdc=$root/flow/kvc_top/kvc_top$suffix.sdc
slice_views=${KVC_SLICE_VIEWS:-$build/kvc_slice$suffix/views}
modes="func shift"
corners="slow fast"

fail() {
  echo "FAIL  $1"
  echo "flat_timing: FAIL"
  exit 1
}

# Inputs
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/kvc_top.v "$out"/kvc_slice.v "$out"/netlist_* "$out"/timing_* "$out"/setup_* "$out"/hold_* "$out"/summary*.txt "$out"/hold_list_*
echo "INFO  revision $revision: $top_odb, $slice_odb, constraints $sdc"
for tool in openroad sta make; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$top_odb" "$slice_odb"; do
  [ -r "$file" ] || fail "cannot read database $file"
done
[ -r "$sdc" ] || fail "cannot read constraints $sdc"
if [ $estimate = 1 ]; then
  [ $# -le 2 ] || fail "--estimate writes its own parasitics, so no SPEF may be given"
  top_spef=$out/kvc_top.spef
  slice_spef=$out/kvc_slice.spef
  rm -f "$top_spef" "$slice_spef"
  echo "NOTE  estimate: parasitics estimated from placement and ideal clocks, not a sign-off result"
else
  for file in "$top_spef" "$slice_spef"; do
    [ -r "$file" ] || fail "cannot read SPEF $file (routed parasitics are needed, or --estimate)"
  done
fi

flow_variable() {
  make -s -f "$flow_home/Makefile" DESIGN_CONFIG="$root/flow/$1/config.mk" WORK_HOME="$out/flow" \
    KVC_SLICE_VIEWS="$slice_views" print-$2 2> /dev/null \
    | sed -n "s/^$2: //p"
}

# Netlists, and estimated parasitics, from each database
netlist() {
  local level=$1 odb=$2
  local libraries=""
  if [ $estimate = 1 ]; then
    libraries=$(flow_variable $level SLOW_LIB_FILES)
  fi
  KVC_STEP=netlist KVC_ODB=$odb KVC_NETLIST=$out/$level.v KVC_SPEF=$out/$level.spef KVC_LIBS="$libraries" \
    KVC_ESTIMATE=$estimate KVC_WIRE_RC=$root/flow/scripts/wire_rc.tcl PLATFORM_DIR=$(flow_variable $level PLATFORM_DIR) \
    timeout 1800 openroad -exit -no_init -no_splash -threads 1 "$root/scripts/flat_timing.tcl" > "$out/netlist_$level.log" 2>&1
  echo $? > "$out/netlist_$level.status"
}

netlist kvc_top "$top_odb" &
netlist kvc_slice "$slice_odb" &
wait
for level in kvc_top kvc_slice; do
  if [ "$(cat "$out/netlist_$level.status")" -ne 0 ] || ! grep -q '^flat_timing: netlist written$' "$out/netlist_$level.log"; then
    tail -5 "$out/netlist_$level.log"
    fail "netlist of $level not written (see $out/netlist_$level.log)"
  fi
done

# Cells and SRAMs of both levels. The slice comes from its netlist, so its timing view is left out.
libraries() {
  { flow_variable kvc_slice $1; flow_variable kvc_top $1; } | tr ' ' '\n' \
    | grep -v -e '^$' -e '/kvc_slice_[a-z]*\.lib$' | awk '!seen[$0]++' | tr '\n' ' '
}

# One mode and corner a session: slow for setup and hold, fast for hold. With both corners
# loaded in one session, a generated clock's latency mixes them.
timing() {
  local mode=$1 corner=$2
  KVC_STEP=timing KVC_MODE=$mode KVC_CORNER=$corner KVC_LIBS="$3" KVC_TOP_NETLIST=$out/kvc_top.v \
    KVC_SLICE_NETLIST=$out/kvc_slice.v KVC_TOP_SPEF=$top_spef KVC_SLICE_SPEF=$slice_spef KVC_ESTIMATE=$estimate \
    KVC_SDC=$sdc KVC_OUT=$out KVC_HOLD_LIST=$hold_list \
    timeout 3600 sta -no_init -no_splash -threads 1 -exit "$root/scripts/flat_timing.tcl" > "$out/timing_${mode}_$corner.log" 2>&1
  echo $? > "$out/timing_${mode}_$corner.status"
}

slow_libraries=$(libraries SLOW_LIB_FILES)
fast_libraries=$(libraries FAST_LIB_FILES)
for corner in $corners; do
  list=${corner}_libraries
  [ -n "${!list}" ] || fail "no $corner libraries from the flow settings"
  for library in ${!list}; do
    [ -r "$library" ] || fail "cannot read library $library"
  done
done

# The two corners of a mode side by side
status=0
for mode in $modes; do
  for corner in $corners; do
    list=${corner}_libraries
    timing $mode $corner "${!list}" &
  done
  wait
  for corner in $corners; do
    session=${mode}_$corner
    grep -E '^(PASS|FAIL|NOTE|INFO)  ' "$out/timing_$session.log"
    if [ "$(cat "$out/timing_$session.status")" -ne 0 ] || ! grep -q '^flat_timing: corner done$' "$out/timing_$session.log"; then
      echo "FAIL  $mode $corner session stopped before its end (exit $(cat "$out/timing_$session.status")), last lines:"
      tail -5 "$out/timing_$session.log" | sed 's/^/      /'
      status=1
    fi
    [ -f "$out/summary_$session.txt" ] && cat "$out/summary_$session.txt" >> "$out/summary.txt"
    if [ -n "$hold_list" ] && [ ! -f "$out/hold_list_$session.txt" ]; then
      echo "FAIL  $mode $corner wrote no hold list"
      status=1
    fi
  done
done
grep -q '^FAIL' "$out"/timing_*.log && status=1

if [ $status -eq 0 ]; then
  verdict=PASS
else
  verdict=FAIL
fi
if [ $estimate = 1 ]; then
  verdict="$verdict (estimate)"
fi
echo "flat_timing: revision $revision, $verdict" | tee -a "$out/summary.txt"
echo "summary in $out/summary.txt"
exit $status
