#!/bin/bash
# tests/formal/run.sh on rtl/rfc_reducer.sv and on a planted copy of it
set -uo pipefail
cd "$(dirname "$0")/../.."
source tests/checks/expect.sh

work=build/checks/formal_test
failures=0
rm -rf "$work"
mkdir -p "$work"

# committed is never set, so a start word waits at the head of an idle reducer
sed 's/committed <= port_start || (committed && !start_take);/committed <= committed \&\& !start_take;/' \
  rtl/rfc_reducer.sv > "$work/rfc_reducer.sv"
if cmp -s rtl/rfc_reducer.sv "$work/rfc_reducer.sv"; then
  echo "FAILED: could not plant the uncommitted start (committed update not found)"
  failures=$((failures + 1))
fi

expect_run 0 "FORMAL PASS" rtl env BUILD="$work/rtl" tests/formal/run.sh
expect_run 1 "failed assertion" uncommitted env BUILD="$work/uncommitted" tests/formal/run.sh "$work/rfc_reducer.sv"

exit $((failures > 0))
