#!/usr/bin/env bash
# scripts/flat_timing.sh must pick each revision's files and fail on missing or unreadable ones
# usage: test_flat_timing.sh
set -u

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
check=$root/scripts/flat_timing.sh
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
errors=0

# expect NAME LOG PATTERN STATUS WANTED: the run ended with exit status WANTED and printed PATTERN
expect() {
  if [ "$4" -eq "$5" ] && grep -q -E "$3" "$2"; then
    echo "ok      $1"
  else
    echo "not ok  $1 (exit $4)"
    sed 's/^/        /' "$2"
    errors=$((errors + 1))
  fi
}

run() {
  local name=$1
  shift
  status=0
  bash "$check" --out "$work/out_$name" "$@" > "$work/$name.log" 2>&1 || status=$?
}

# Options
run revision --revision C
expect "unknown revision" "$work/revision.log" "^usage: " $status 2
run hold_list --hold-list ps
expect "hold list target not a number" "$work/hold_list.log" "^usage: " $status 2
run hold_list_missing --hold-list
expect "hold list without a target" "$work/hold_list_missing.log" "^usage: " $status 2
run arguments "$work/top.odb"
expect "one database alone" "$work/arguments.log" "^usage: " $status 2

# Each revision's databases and constraints from an empty build folder
mkdir -p "$work/build"
run empty_a --build "$work/build"
expect "revision A reads kvc_top.sdc" "$work/empty_a.log" "^INFO  revision A: .*constraints $root/flow/kvc_top/kvc_top\.sdc$" $status 1
expect "revision A's top database missing" "$work/empty_a.log" \
  "^FAIL  cannot read database $work/build/kvc_top/results/asap7/kvc_top/base/6_final\.odb$" $status 1
run empty_b --revision B --build "$work/build"
expect "revision B reads kvc_top_revb.sdc" "$work/empty_b.log" "^INFO  revision B: .*constraints $root/flow/kvc_top/kvc_top_revb\.sdc$" $status 1
expect "revision B's top database missing" "$work/empty_b.log" \
  "^FAIL  cannot read database $work/build/kvc_top_revb/results/asap7/kvc_top/base/6_final\.odb$" $status 1

# Databases that are there, with and without their SPEF
for level in kvc_top kvc_slice; do
  mkdir -p "$work/build/${level}_revb/results/asap7/$level/base"
  echo "not a database" > "$work/build/${level}_revb/results/asap7/$level/base/6_final.odb"
done
run spef --revision B --build "$work/build"
expect "revision B's SPEF missing" "$work/spef.log" \
  "^FAIL  cannot read SPEF $work/build/kvc_top_revb/results/asap7/kvc_top/base/6_final\.spef" $status 1
base=$work/build/kvc_top_revb/results/asap7/kvc_top/base
slice_base=$work/build/kvc_slice_revb/results/asap7/kvc_slice/base
run estimate --estimate "$base/6_final.odb" "$slice_base/6_final.odb" "$base/6_final.spef" "$slice_base/6_final.spef"
expect "SPEF given with --estimate" "$work/estimate.log" "^FAIL  --estimate writes its own parasitics" $status 1

# Files that OpenROAD cannot read
for level in kvc_top kvc_slice; do
  echo "not a SPEF" > "$work/build/${level}_revb/results/asap7/$level/base/6_final.spef"
done
run unreadable --revision B --build "$work/build"
expect "database that is not one" "$work/unreadable.log" "^FAIL  netlist of kvc_(top|slice) not written" $status 1

if [ $errors -ne 0 ]; then
  echo "test_flat_timing: $errors failed"
  exit 1
fi
echo "test_flat_timing: passed"
