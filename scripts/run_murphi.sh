#!/usr/bin/env bash
# Build and check the Murphi models of the write buffer with rumur
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MURPHI_BUILD:-$root/build/murphi}
limit=${MURPHI_TIME_LIMIT:-300}
threads=4

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (install the Debian package rumur)" >&2
    exit 1
  fi
done
mkdir -p "$out"

# Model name and deadlock mode. The message model ends in a "finished" rule,
# so only a state with no enabled rule counts as a deadlock there.
models=(
  "kvc_wbuf_messages stuck"
  "kvc_slice_pipeline stuttering"
)

status=0
for entry in "${models[@]}"; do
  read -r name deadlock <<< "$entry"

  rumur --threads "$threads" --deadlock-detection "$deadlock" --set-capacity 1000000000 \
    --output "$out/$name.c" "$root/murphi/$name.m"
  gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  start=$(date +%s)
  set +e
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  rc=$?
  set -e
  elapsed=$(( $(date +%s) - start ))

  states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//' || true)
  if [ "$rc" -eq 124 ]; then
    echo "FAIL $name: no result within $limit s (log $out/$name.log)"
    status=1
  elif [ "$rc" -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
    echo "FAIL $name: exit $rc, ${states:-no state count} (trace in $out/$name.log)"
    grep -A 2 'error trace for the error' "$out/$name.log" | grep -v '^$' | tail -n 1 || true
    status=1
  else
    echo "PASS $name: $states (${elapsed} s)"
  fi
done

exit "$status"
