#!/bin/bash
# Proof on kvc_hash that keys which differ only in bits 31:0 never share all four sketch counters.
# Usage: prove_hash_rows.sh [-o OUT] [RTL_DIR]   (defaults build/formal/hash_rows and rtl)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/formal/hash_rows
if [ "${1:-}" = "-o" ]; then
  out=$2
  shift 2
fi
rtl=${1:-$root/rtl}
export TMPDIR=/tmp

fail() {
  echo "HASH ROWS FAIL: $*"
  exit 1
}

for tool in yosys cryptominisat5 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in "$rtl/kvc_pkg.sv" "$rtl/kvc_hash.sv" "$root/formal/kvc_hash_formal.sv" "$root/formal/primitives.v"; do
  [ -f "$file" ] || fail "no $file"
done
mkdir -p "$out" || fail "cannot create $out"

# solve WIDTH EXPECTED: the miter for differences of WIDTH low bits, EXPECTED is UNSATISFIABLE or SATISFIABLE
solve() {
  local width=$1 expected=$2
  local name=$out/difference$width

  # Yosys only writes the CNF here, and its own solver gets one second. Plain CDCL solvers do not settle
  # the parity trees of the row hash in useful time, but CryptoMiniSat's Gaussian elimination does.
  rm -f "$name.cnf" "$name.cms"
  cat >"$name.ys" <<EOF
read_verilog -formal $root/formal/primitives.v
read_slang --top kvc_hash_formal -G DIFFERENCE_W=$width --ignore-assertions --single-unit $rtl/kvc_pkg.sv $rtl/kvc_hash.sv $root/formal/kvc_hash_formal.sv
hierarchy -check -top kvc_hash_formal
proc
flatten
opt_clean
chformal -lower
sat -prove-asserts -set-assumes -show-inputs -timeout 1 -dump_cnf $name.cnf
EOF
  timeout 120 yosys -q -l "$name.log" "$name.ys" >/dev/null 2>&1
  local status=$?
  [ $status -eq 124 ] && fail "yosys timed out after 120 s on $width-bit differences"
  [ $status -eq 0 ] || fail "yosys ended with status $status, see $name.log"
  [ -s "$name.cnf" ] || fail "yosys wrote no CNF for $width-bit differences"

  local start=$SECONDS
  timeout 600 cryptominisat5 --verb 0 "$name.cnf" >"$name.cms" 2>&1
  status=$?
  local seconds=$((SECONDS - start))
  [ $status -eq 124 ] && fail "cryptominisat5 undecided after 600 s on $width-bit differences"
  local answer
  answer=$(sed -n 's/^s //p' "$name.cms")
  case "$status:$answer" in
    10:SATISFIABLE | 20:UNSATISFIABLE) ;;
    *) fail "cryptominisat5 ended with status $status and answer '$answer', see $name.cms" ;;
  esac
  [ "$answer" = "$expected" ] || fail "$width-bit differences: $answer, expected $expected ($name.cms, inputs in $name.log)"
  echo "hash rows: $width-bit differences $answer in $seconds s"
}

# The property, then a width at which it must fail
solve 32 UNSATISFIABLE
solve 64 SATISFIABLE
echo "HASH ROWS PASS: no two keys that differ only in bits 31:0 share all four row indices"
