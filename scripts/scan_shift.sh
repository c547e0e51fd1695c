#!/bin/bash
# Scan shift simulation of the kvc_slice or kvc_top gate netlist
set -u

usage="usage: scan_shift.sh [-o DIR] kvc_slice DESIGN | kvc_top DESIGN SLICE_DESIGN  (DESIGN is an .odb or a .v netlist)"
root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=/tmp
start=$(date +%s)

fail() {
  echo "SCAN_SHIFT FAIL: $*"
  exit 1
}

out=""
if [ "${1:-}" = "-o" ]; then
  out=${2:-}
  shift 2 || fail "$usage"
fi
level=${1:-}
design=${2:-}
slice_design=${3:-}
case "$level" in
  kvc_slice) [ $# -eq 2 ] || fail "$usage" ;;
  kvc_top) [ $# -eq 3 ] || fail "$usage" ;;
  *) fail "$usage" ;;
esac
out=${out:-$root/build/scan_shift/$level}

for tool in openroad yosys iverilog vvp python3 timeout cmp; do
  command -v $tool >/dev/null || fail "$tool not found"
done
models="$root/tb/models/ICGx1_ASAP7_75t_R.sv $root/tb/models/ICGx4_ASAP7_75t_R.sv $root/tb/models/fakeram_256x128.sv $root/tb/models/fakeram7_256x32.sv $root/tb/models/fakeregfile_128x64.sv"
bench=$root/tb/scan/scan_shift_tb.sv
for file in $models $bench $root/scripts/scan_shift.py; do
  [ -f "$file" ] || fail "no $file"
done

mkdir -p "$out/input" || fail "cannot create $out"
out=$(cd "$out" && pwd)
rm -f "$out"/input/* "$out"/*.v "$out"/*.json "$out"/*.txt "$out"/*.tsv "$out"/*.svh "$out"/*.log "$out"/*.vvp

# Inputs
# The flow may rewrite a database while we read it, so we work on a copy and take
# it only if it still equals the source after the copy.
netlists=""
for entry in "$level:$design" ${slice_design:+"kvc_slice:$slice_design"}; do
  name=${entry%%:*}
  file=${entry#*:}
  [ -f "$file" ] || fail "no $file"
  case "$file" in
    *.odb) copy=$out/input/$name.odb ;;
    *.v) copy=$out/input/$name.v ;;
    *) fail "$file is neither an .odb nor a .v" ;;
  esac
  cp "$file" "$copy" && cmp -s "$file" "$copy" || fail "$file changed while it was copied"

  if [ "${copy##*.}" = odb ]; then
    cat >"$out/write_$name.tcl" <<EOF
read_db $copy
write_verilog $out/input/$name.v
EOF
    timeout 300 openroad -exit -no_init -no_splash -threads 2 "$out/write_$name.tcl" >"$out/openroad_$name.log" 2>&1
    status=$?
    [ $status -eq 124 ] && fail "openroad timed out after 300 s on $copy"
    [ $status -eq 0 ] && [ -s "$out/input/$name.v" ] || { tail -5 "$out/openroad_$name.log"; fail "openroad could not write the $name netlist"; }
  fi
  netlists="$netlists $out/input/$name.v"
done

# Cell models and netlist structure
# The Liberty files give the cell functions. The clock gate has none there and
# takes its model from tb/models like the macros.
libs=$(ls "$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_2*.lib* 2>/dev/null)
[ "$(echo $libs | wc -w)" -eq 15 ] || fail "expected 15 ASAP7 TT Liberty files under $flow_home/platforms/asap7/lib/NLDM"
netlist_modules=$level
[ $level = kvc_top ] && netlist_modules="kvc_top kvc_slice"
cat >"$out/structure.ys" <<EOF
read_liberty -ignore_miss_func $(echo $libs)
read_verilog -sv -lib $models
read_verilog $netlists
hierarchy -top $level
write_json $out/structure.json
delete $netlist_modules
write_verilog -noattr $out/cells.v
EOF
timeout 600 yosys -q -l "$out/yosys.log" "$out/structure.ys" >/dev/null 2>&1
status=$?
[ $status -eq 124 ] && fail "yosys timed out after 600 s"
[ $status -eq 0 ] || { tail -5 "$out/yosys.log"; fail "yosys ended with status $status, see $out/yosys.log"; }

# Chain trace, stimulus and testbench instance
timeout 600 python3 "$root/scripts/scan_shift.py" prepare "$out/structure.json" $level "$out" || fail "chain trace did not complete"
chains=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['chains'])" "$out/trace.json") || fail "no trace summary"
cycles=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['cycles'])" "$out/trace.json") || fail "no trace summary"

# Compile
timeout 900 iverilog -g2012 -o "$out/shift.vvp" -s scan_shift_tb -I "$out" \
  -Pscan_shift_tb.CHAINS=$chains -Pscan_shift_tb.CYCLES=$cycles \
  "$bench" "$out/cells.v" "$out/stubs.v" $models $netlists >"$out/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "iverilog timed out after 900 s"
[ $status -eq 0 ] || { head -20 "$out/compile.log"; fail "iverilog ended with status $status"; }

# Shift
timeout 1800 vvp -n "$out/shift.vvp" +stimulus="$out/stimulus.txt" +response="$out/response.txt" >"$out/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "vvp timed out after 1800 s"
[ $status -eq 0 ] || { tail -20 "$out/sim.log"; fail "vvp ended with status $status"; }
grep -q "^scan_shift_tb: $cycles cycles" "$out/sim.log" || { tail -20 "$out/sim.log"; fail "the testbench did not finish"; }

# Verdict
timeout 300 python3 "$root/scripts/scan_shift.py" check "$out" "$out/response.txt"
status=$?
echo "scan_shift: $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || fail "$level scan chains, see the faults above"
echo "SCAN_SHIFT PASS"
