#!/usr/bin/env bash
# scripts/check_targets.sh must fail on bad inputs made from a good slice database
# usage: test_check_targets.sh [SLICE_ODB [SLICE_CTS_ODB]]
set -u

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
odb=${1:-$root/build/kvc_slice/results/asap7/kvc_slice/base/3_place.odb}
cts_odb=${2:-$(dirname "$odb")/4_cts.odb}
check=$root/scripts/check_targets.sh

if [ ! -r "$odb" ]; then
  echo "test_check_targets: cannot read $odb"
  exit 1
fi
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
errors=0

# expect NAME LOG PATTERN STATUS: the run failed and printed PATTERN
expect() {
  if [ "$4" -ne 0 ] && grep -q -E "$3" "$2"; then
    echo "ok      $1"
  else
    echo "not ok  $1 (exit $4)"
    sed 's/^/        /' "$2"
    errors=$((errors + 1))
  fi
}

# Hold buffers in all, and those of the flow's hold repair, ECO hold cells, ECO transition
# buffers and other ECO buffers
total() {
  sed -n 's/^[A-Z]*  *hold-buffer area  *[0-9.]*% (\([0-9]*\) buffers,.*/\1/p' "$1"
}
sources() {
  sed -n "s/^INFO  hold buffers by source  *\([0-9]*\) from the flow's hold repair ([0-9.]* um2), \([0-9]*\) ECO hold cells ([0-9.]* um2), \([0-9]*\) ECO transition buffers ([0-9.]* um2), \([0-9]*\) other ECO buffers ([0-9.]* um2)$/\1 \2 \3 \4/p" "$1"
}

# expect_figures NAME LOG STATUS FIGURES WANTED: the run passed and FIGURES read WANTED
expect_figures() {
  local found
  found=$($4 "$2")
  if [ "$3" -eq 0 ] && [ "$found" = "$5" ]; then
    echo "ok      $1"
  else
    echo "not ok  $1 (exit $3, read '$found', expected '$5')"
    sed 's/^/        /' "$2"
    errors=$((errors + 1))
  fi
}

# SLVT limit tightened below the database's own figure
bash "$check" --only cells kvc_slice "$odb" > "$work/cells.log" 2>&1
figure=$(sed -n 's/^[A-Z]*  *SLVT cells  *\([0-9.]*\)%.*/\1/p' "$work/cells.log")
if [ -z "$figure" ] || [ "${figure%.*}" -lt 2 ]; then
  echo "not ok  no SLVT figure of 2% or more to tighten against"
  cat "$work/cells.log"
  exit 1
fi
tight=$(( ${figure%.*} / 2 ))
status=0
KVC_SLVT_PCT=$tight bash "$check" --only cells kvc_slice "$odb" > "$work/tight.log" 2>&1 || status=$?
expect "SLVT limit $tight% against $figure%" "$work/tight.log" "^FAIL  SLVT cells +$figure%.*limit $tight%" $status

# A limit may only be tightened
status=0
KVC_SLVT_PCT=50 bash "$check" --only cells kvc_slice "$odb" > "$work/loose.log" 2>&1 || status=$?
expect "SLVT limit loosened to 50%" "$work/loose.log" "^FAIL .*would loosen" $status

# A SPEF that is not there
status=0
bash "$check" --only cells --spef "$work/missing.spef" kvc_slice "$odb" > "$work/spef.log" 2>&1 || status=$?
expect "missing SPEF" "$work/spef.log" "^FAIL  SPEF +cannot read" $status

# Cells named as hold repair and the ECOs name theirs, from tests/cases
buffers=$(total "$work/cells.log")
read -r repair eco_hold eco_transition eco_other <<< "$(sources "$work/cells.log")"
if [ -z "$buffers" ]; then
  echo "not ok  no hold-buffer figure in the database's own run"
  cat "$work/cells.log"
  exit 1
fi
for eco in flow revb; do
  input=$odb
  [ $eco = revb ] && input=$work/eco_flow.odb
  KVC_IN=$input KVC_OUT=$work/eco_$eco.odb KVC_ECO=$eco timeout 600 openroad -exit -no_init -no_splash -threads 1 \
    "$root/tests/cases/check_targets_eco_cells.tcl" > "$work/eco_${eco}_build.log" 2>&1
  if ! grep -q '^added ' "$work/eco_${eco}_build.log" || [ ! -r "$work/eco_$eco.odb" ]; then
    echo "not ok  could not add the $eco ECO's cells"
    tail -5 "$work/eco_${eco}_build.log"
    exit 1
  fi
done
status=0
bash "$check" --only cells kvc_slice "$work/eco_flow.odb" > "$work/eco_flow.log" 2>&1 || status=$?
expect_figures "routed ECO's delay cells and transition buffer counted" "$work/eco_flow.log" $status total \
  $((buffers + 4))
expect_figures "routed ECO's cells by source" "$work/eco_flow.log" $status sources \
  "$((repair + 1)) $((eco_hold + 2)) $((eco_transition + 1)) $eco_other"
status=0
bash "$check" --only cells --base-odb "$work/eco_flow.odb" kvc_slice "$work/eco_revb.odb" > "$work/eco_revb.log" 2>&1 || status=$?
expect_figures "revision B's ECO cells counted against its start" "$work/eco_revb.log" $status total \
  $((buffers + 8))
expect_figures "revision B's ECO cells by source" "$work/eco_revb.log" $status sources \
  "$((repair + 1)) $((eco_hold + 4)) $((eco_transition + 2)) $((eco_other + 1))"
status=0
bash "$check" --only cells kvc_slice "$work/eco_revb.odb" > "$work/eco_nobase.log" 2>&1 || status=$?
expect "revision B's ECO cells without its start" "$work/eco_nobase.log" "^FAIL  ECO buffers +revision B's ECO cells" $status
status=0
bash "$check" --revision B --only cells kvc_slice "$work/eco_revb.odb" > "$work/eco_revision.log" 2>&1 || status=$?
expect "revision B with no reva/6_final.odb beside it" "$work/eco_revision.log" "^FAIL  ECO start +cannot read" $status

# One scan flip-flop taken off its chain
KVC_IN=$odb KVC_OUT=$work/broken.odb timeout 600 openroad -exit -no_init -no_splash -threads 1 \
  > "$work/break.log" 2>&1 <<'EOF'
read_db $::env(KVC_IN)
foreach inst [[ord::get_db_block] getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
    puts "broken at [$inst getName]"
    $scan_input disconnect
    break
  }
}
write_db $::env(KVC_OUT)
EOF
if ! grep -q '^broken at' "$work/break.log" || [ ! -r "$work/broken.odb" ]; then
  echo "not ok  could not break a chain"
  tail -5 "$work/break.log"
  exit 1
fi
status=0
KVC_FLOORPLAN_ODB=$(dirname "$odb")/2_floorplan.odb \
  bash "$check" --only floorplan kvc_slice "$work/broken.odb" > "$work/chain.log" 2>&1 || status=$?
expect "chain broken at $(sed -n 's/^broken at //p' "$work/break.log")" "$work/chain.log" "^FAIL  scan chains stitched +15 of 16" $status

# One flip-flop clocked late, from tests/cases
if [ ! -r "$cts_odb" ]; then
  echo "not ok  clock of a flip-flop delayed: cannot read $cts_odb"
  echo "test_check_targets: $((errors + 1)) failed"
  exit 1
fi
KVC_IN=$cts_odb KVC_OUT=$work/late.odb timeout 600 openroad -exit -no_init -no_splash -threads 1 \
  "$root/tests/cases/check_targets_skew_late_flop.tcl" > "$work/late_build.log" 2>&1
late=$(sed -n 's/^late flop //p' "$work/late_build.log" | tr -d '\\')
if [ -z "$late" ] || [ ! -r "$work/late.odb" ]; then
  echo "not ok  could not delay a flip-flop's clock"
  tail -5 "$work/late_build.log"
  exit 1
fi
status=0
bash "$check" --only clocks kvc_slice "$work/late.odb" > "$work/late.log" 2>&1 || status=$?
pattern=$(printf '%s' "to $late/CLK) over" | sed 's/[][\.*^$()+?{}|]/\\&/g')
expect "clock of $late delayed" "$work/late.log" "^FAIL  core_clk skew \(slow\) +[0-9.]+ ps \(.*$pattern.*budget 40 ps" $status

if [ $errors -gt 0 ]; then
  echo "test_check_targets: $errors failed"
  exit 1
fi
echo "test_check_targets: all passed"
