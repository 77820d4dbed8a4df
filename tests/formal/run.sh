#!/bin/bash
# Proves the reducer's start-word invariant with SymbiYosys. It passes only when sby reports PASS for every task.
# Usage: tests/formal/run.sh [REDUCER_RTL]    (BUILD from the environment, REDUCER_RTL in place of rtl/rfc_reducer.sv)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(realpath "${1:-$root/rtl/rfc_reducer.sv}") || exit 1
mkdir -p "${BUILD:-$root/build}/formal" || exit 1
work=$(cd "${BUILD:-$root/build}/formal" && pwd)
export RFC_REDUCER_RTL=$rtl

if [ ! -f "$rtl" ]; then
  echo "no file $rtl"
  echo "FORMAL FAIL"
  exit 1
fi
echo "reducer source $rtl"

# sby resolves the files of the .sby from the folder it runs in
cd "$root/tests/formal" || exit 1
failed=0
for task in prove cover; do
  start=$SECONDS
  timeout 900 sby -j 2 -f -d "$work/$task" rfc_reducer.sby "$task" > "$work/$task.log" 2>&1
  status=$?
  result=$(awk 'NR == 1 {print $1}' "$work/$task/status" 2>/dev/null)
  grep 'summary: ' "$work/$task.log" | grep -v 'Elapsed process' | sed 's/.*summary: /  /'
  if [ $status -eq 0 ] && [ "$result" = PASS ]; then
    echo "$task: PASS ($((SECONDS - start)) s)"
  else
    echo "$task: FAIL (exit $status, status ${result:-missing}, $((SECONDS - start)) s, see $work/$task.log)"
    failed=$((failed + 1))
  fi
done

if [ $failed -eq 0 ]; then
  echo "FORMAL PASS"
else
  echo "FORMAL FAIL"
  exit 1
fi
