#!/bin/bash
# Runs the unit benches and fails if any of them fails, cannot build or ends without its verdict line.
# Usage: tests/unit/run.sh [top|backend|boxsum|solve ...]    (BUILD, THREADS and UNIT_RTL from the environment)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export THREADS=${THREADS:-2}
export UNIT_RTL=${UNIT_RTL:-}
mkdir -p "${BUILD:-build/unit}" || exit 1
BUILD=$(cd "${BUILD:-build/unit}" && pwd)
export BUILD

# A replacement must name a file of rtl/, so that no bench runs on the wrong source
for file in $UNIT_RTL; do
  if [ ! -f "$file" ] || [ ! -f "rtl/$(basename "$file")" ]; then
    echo "UNIT_RTL: $file is not a copy of a file of rtl/"
    echo "UNIT FAIL"
    exit 1
  fi
done

# Benches and their commands; the box-sum runs its shorter set of cases
declare -A commands=(
  [top]="tests/unit/top/run.sh"
  [backend]="tests/unit/backend/run.sh"
  [boxsum]="python3 tests/unit/boxsum/run_boxsum.py --quick"
  [solve]="python3 tests/unit/solve/test_solve.py"
)
benches=("$@")
[ ${#benches[@]} -eq 0 ] && benches=(top backend boxsum solve)

failed=0
for bench in "${benches[@]}"; do
  if [ -z "${commands[$bench]:-}" ]; then
    echo "$bench: FAIL (no such unit bench)"
    failed=$((failed + 1))
    continue
  fi
  log=$BUILD/$bench.log
  start=$SECONDS
  # shellcheck disable=SC2086
  timeout 900 ${commands[$bench]} > "$log" 2>&1
  status=$?
  sed 's/^/  /' "$log"

  # Every bench ends with "N passed, N failed"; none passed or a missing line is a failure
  verdict=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ $status -eq 0 ] && [[ $verdict =~ ^([0-9]+)\ passed,\ 0\ failed$ ]] && [ "${BASH_REMATCH[1]}" -gt 0 ]; then
    echo "$bench: PASS ($verdict, $((SECONDS - start)) s)"
  else
    echo "$bench: FAIL (exit $status, ${verdict:-no verdict line}, $((SECONDS - start)) s, see $log)"
    failed=$((failed + 1))
  fi
done

if [ $failed -eq 0 ]; then
  echo "UNIT PASS"
else
  echo "UNIT FAIL ($failed of ${#benches[@]} benches)"
  exit 1
fi
