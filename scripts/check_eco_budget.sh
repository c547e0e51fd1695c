#!/usr/bin/env bash
# Cell area added and cells moved by an ECO, at one level
# usage: check_eco_budget.sh [--area-pct N] [--moved-pct N] [--lists DIR] START ECO
set -u

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
script=$root/scripts/check_eco_budget.py

if [ $# -lt 2 ]; then
  echo "usage: $0 [--area-pct N] [--moved-pct N] [--lists DIR] START ECO" >&2
  exit 2
fi
start=${*: -2:1}
eco=${*: -1}

fail() {
  echo "FAIL  input  $1"
  echo "check_eco_budget: FAIL"
  exit 1
}

# Databases need OpenROAD's Python, cell lists only Python
if [[ $start == *.odb || $eco == *.odb ]]; then
  command -v openroad > /dev/null || fail "openroad not found"
  runner=(timeout 1200 openroad -python -no_splash -exit)
else
  runner=(python3)
fi
log=$(mktemp)
trap 'rm -f "$log"' EXIT
status=0
"${runner[@]}" "$script" "$@" > "$log" 2>&1 || status=$?
grep -v '^\[WARNING ORD-0039\]' "$log"
if ! grep -q '^check_eco_budget: ' "$log"; then
  fail "the comparison stopped before its verdict (exit $status)"
fi
exit $status
