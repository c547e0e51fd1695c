#!/bin/bash
# Scan shift check on the placed slice, as built and with two crossed chains and one open chain
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
slice_odb=${1:-$root/build/kvc_slice/results/asap7/kvc_slice/base/3_place.odb}
out=${SCAN_SHIFT_TEST_OUT:-$root/build/scan_shift/test}
export TMPDIR=/tmp
passed=0
failed=0

result() {
  if [ "$1" = pass ]; then
    passed=$((passed + 1))
    echo "PASS: $2"
  else
    failed=$((failed + 1))
    echo "FAIL: $2"
  fi
}

finish() {
  echo "test_scan_shift: $passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
}

command -v openroad >/dev/null || { result fail "openroad not found"; finish; }
[ -f "$slice_odb" ] || { result fail "no $slice_odb"; finish; }
rm -rf "$out"
mkdir -p "$out/bad" || { result fail "cannot create $out"; finish; }

# Slice as built
bash "$root/scripts/scan_shift.sh" -o "$out/good" kvc_slice "$slice_odb" >"$out/good.log" 2>&1
status=$?
tail -4 "$out/good.log"
if [ $status -eq 0 ] && grep -q "^SCAN_SHIFT PASS" "$out/good.log"; then
  result pass "slice as built"
else
  result fail "slice as built, see $out/good.log"
  finish
fi

# Crossed and open chains
# The SI pins of flop 100 of chain 3 and flop 200 of chain 9 trade nets, and the SI
# of flop 50 of chain 12 is left open. The edit is made on the same database copy
# that the first run traced.
member() {
  awk -F'\t' -v chain=$1 -v position=$2 '$1 == chain && $2 == position { print $3 }' "$out/good/chains.tsv"
}
first=$(member 3 100)
second=$(member 9 200)
open=$(member 12 50)
[ -n "$first" ] && [ -n "$second" ] && [ -n "$open" ] || { result fail "chains 3, 9 or 12 too short to edit"; finish; }

# The database escapes the brackets of names that are not bus bits, while the trace
# gives the names as the netlist writes them.
cat >"$out/bad/edit.tcl" <<'EOF'
read_db $::env(SCAN_EDIT_DB)
set block [ord::get_db_block]
proc scan_pin {block name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return [$inst findITerm SI]
    }
  }
  error "no instance $name"
}
set first [scan_pin $block $::env(SCAN_EDIT_FIRST)]
set second [scan_pin $block $::env(SCAN_EDIT_SECOND)]
set open [scan_pin $block $::env(SCAN_EDIT_OPEN)]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
$open disconnect
write_verilog $::env(SCAN_EDIT_NETLIST)
EOF
SCAN_EDIT_DB=$out/good/input/kvc_slice.odb SCAN_EDIT_FIRST=$first SCAN_EDIT_SECOND=$second SCAN_EDIT_OPEN=$open \
  SCAN_EDIT_NETLIST=$out/bad/kvc_slice.v \
  timeout 300 openroad -exit -no_init -no_splash -threads 2 "$out/bad/edit.tcl" >"$out/bad/edit.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$out/bad/kvc_slice.v" ]; then
  tail -5 "$out/bad/edit.log"
  result fail "could not write the edited netlist"
  finish
fi

bash "$root/scripts/scan_shift.sh" -o "$out/bad/run" kvc_slice "$out/bad/kvc_slice.v" >"$out/bad.log" 2>&1
status=$?
cat "$out/bad.log"
missing=""
for fault in \
  "scan_out\[3\] carries scan_in\[9\]" \
  "scan_out\[9\] carries scan_in\[3\]" \
  "trace from scan_in\[3\] ends at scan_out\[9\]" \
  "trace from scan_in\[9\] ends at scan_out\[3\]" \
  "trace from scan_in\[12\] open after" \
  "scan_out\[12\] carries no scan input sequence" \
  "scan flip-flops of kvc_slice are on no chain" \
  "13 of 16 chains pass"; do
  grep -q "$fault" "$out/bad.log" || missing="$missing, '$fault'"
done
if [ $status -ne 0 ] && grep -q "^SCAN_SHIFT FAIL" "$out/bad.log" && [ -z "$missing" ]; then
  result pass "crossed and open chains are reported"
else
  result fail "crossed and open chains: status $status${missing:+, missing${missing#,}}"
fi
finish
