#!/usr/bin/env bash
# scripts/check_eco_budget.sh must pass a small ECO and fail one over either limit
# usage: test_check_eco_budget.sh [ODB]
set -u

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
check=$root/scripts/check_eco_budget.sh
cases=$root/tests/cases
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
errors=0

# expect NAME LOG PATTERN STATUS WANTED: the run ended with WANTED and printed PATTERN
expect() {
  local ended=pass
  [ "$4" -eq 0 ] || ended=fail
  if [ "$ended" = "$5" ] && grep -q -E "$3" "$2"; then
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
  bash "$check" "$@" > "$work/$name.log" 2>&1 || status=$?
}

run within "$cases/eco_budget_start.tsv" "$cases/eco_budget_within.tsv"
expect "one cell added and one moved" "$work/within.log" "^check_eco_budget: PASS" $status pass

run area "$cases/eco_budget_start.tsv" "$cases/eco_budget_area.tsv"
expect "area over 4%" "$work/area.log" "^FAIL  added area  14\.79%" $status fail

run moved "$cases/eco_budget_start.tsv" "$cases/eco_budget_moved.tsv"
expect "moved cells over 5%" "$work/moved.log" "^FAIL  moved cells  7\.50% \(3 of 40\)" $status fail

run tight --moved-pct 2 "$cases/eco_budget_start.tsv" "$cases/eco_budget_within.tsv"
expect "moved limit tightened to 2%" "$work/tight.log" "^FAIL  moved cells  2\.50%" $status fail

run missing "$cases/eco_budget_start.tsv" "$work/missing.tsv"
expect "missing input" "$work/missing.log" "^FAIL  input" $status fail

# A routed database against itself, if one is given
if [ $# -ge 1 ]; then
  run database "$1" "$1"
  expect "database against itself" "$work/database.log" "^PASS  moved cells  0\.00%" $status pass
fi

if [ $errors -ne 0 ]; then
  echo "test_check_eco_budget: $errors failed"
  exit 1
fi
echo "test_check_eco_budget: passed"
