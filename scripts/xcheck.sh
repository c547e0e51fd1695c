#!/bin/bash
# Four-state simulation of kvc_top with Icarus: no control output may be unknown after reset.
# XCHECK_RTL and XCHECK_BUILD select another RTL folder and output folder (defaults rtl and build/xcheck).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${XCHECK_RTL:-$root/rtl}
build=${XCHECK_BUILD:-$root/build/xcheck}
export TMPDIR=/tmp

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

for tool in yosys iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -f "$rtl/kvc_pkg.sv" ] || fail "no $rtl/kvc_pkg.sv"
[ -f "$rtl/kvc_top.sv" ] || fail "no $rtl/kvc_top.sv"

models="$root/tb/models/fakeram_256x128.sv $root/tb/models/fakeram7_256x32.sv $root/tb/models/fakeregfile_128x64.sv $root/tb/models/ICGx1_ASAP7_75t_R.sv"
bench=$root/tb/kvc_xcheck_tb.sv
for file in $models $bench; do
  [ -f "$file" ] || fail "no $file"
done

mkdir -p "$build" || fail "cannot create $build"
rm -f "$build/kvc_top_netlist.v" "$build/xcheck.vvp"
sources="$rtl/kvc_pkg.sv $(ls "$rtl"/*.sv | grep -v '/kvc_pkg.sv$' | tr '\n' ' ')"

# Elaborate to generic cells
# Icarus cannot read the RTL itself, so Yosys flattens it into word-level cells. The macros and the
# clock gate stay black boxes and take their behaviour from the models. Arrays become flip-flops and
# every case mux becomes a tree of ternaries, because an array write or a casez with an unknown
# select would quietly drop the X in Icarus.
cat >"$build/elaborate.ys" <<EOF
read_verilog -sv -lib $models
read_slang --top kvc_top --ignore-assertions --no-implicit-memories $sources
hierarchy -check -top kvc_top
proc
flatten
pmuxtree
opt_clean
stat
write_verilog -noattr $build/kvc_top_netlist.v
EOF
timeout 60 yosys -q -l "$build/yosys.log" "$build/elaborate.ys" >/dev/null 2>&1
status=$?
[ $status -eq 124 ] && fail "yosys timed out after 60 s"
[ $status -eq 0 ] || { tail -20 "$build/yosys.log"; fail "yosys ended with status $status, see $build/yosys.log"; }
[ -s "$build/kvc_top_netlist.v" ] || fail "yosys wrote no netlist"

# Flip-flops without reset must start unknown
grep -Eq '^\s*initial\b|^\s*reg\b[^;]*=' "$build/kvc_top_netlist.v" && fail "netlist gives registers an initial value"

# Compile
timeout 30 iverilog -g2012 -o "$build/xcheck.vvp" -s kvc_xcheck_tb "$rtl/kvc_pkg.sv" "$build/kvc_top_netlist.v" \
  $models "$bench" >"$build/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "iverilog timed out after 30 s"
[ $status -eq 0 ] || { head -20 "$build/compile.log"; fail "iverilog ended with status $status"; }

# Simulate
timeout 60 vvp -n "$build/xcheck.vvp" >"$build/sim.log" 2>&1
status=$?
cat "$build/sim.log"
[ $status -eq 124 ] && fail "vvp timed out after 60 s"
[ $status -eq 0 ] || fail "vvp ended with status $status"
grep -q "^XCHECK FAIL" "$build/sim.log" && fail "$(grep -m1 '^XCHECK FAIL' "$build/sim.log" | sed 's/^XCHECK FAIL: //')"
grep -q "^XCHECK PASS" "$build/sim.log" || fail "no verdict from the testbench, see $build/sim.log"
echo "XCHECK PASS"
