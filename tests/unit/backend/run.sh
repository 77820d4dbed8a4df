#!/bin/bash
# Builds and runs the unit testbenches of the normalizer, upsampler and compositor with Verilator.
# Usage: tests/unit/backend/run.sh [SEED]    (BUILD, THREADS and UNIT_RTL may be set in the environment)
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build}/unit_backend
threads=${THREADS:-2}
seed=${1:-1}
here=tests/unit/backend
cd "$root"

passed=0
failed=0

# Vectors from the model. The benches run in the vector folder, so the build path is made absolute.
mkdir -p "$build"
build=$(cd "$build" && pwd)
vectors=$build/vectors_$seed
if ! ${PYTHON:-python3} "$here/make_vectors.py" "$vectors" --seed "$seed" > "$build/vectors.log" 2>&1; then
  echo "vectors: FAIL (see $build/vectors.log)"
  echo "0 passed, 1 failed"
  exit 1
fi

# Sources: the package, the units, the clock gate and the kit cell's behavioural model
rtl=(rtl/rfc_pkg.sv rtl/rfc_clock_gate.sv tests/unit/top/ICGx1_ASAP7_75t_L.v
     rtl/rfc_normalizer.sv rtl/rfc_upsampler.sv rtl/rfc_compositor.sv)
source "$root/tests/unit/replace_rtl.sh"

run_bench() {
  local name=$1 bench=$2
  shift 2
  local dir=$build/$name
  local log=$build/$name.log
  mkdir -p "$dir"
  if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-TIMESCALEMOD \
       --top-module "$bench" --Mdir "$dir" -o "$bench" "$@" \
       "${rtl[@]}" "$here/backend_memory.sv" "$here/$bench.sv" > "$build/$name.build.log" 2>&1; then
    echo "$name: FAIL (build, see $build/$name.build.log)"
    failed=$((failed + 1))
    return
  fi
  (cd "$vectors" && timeout 600 "$dir/$bench" +verilator+seed+"$seed" +verilator+rand+reset+2) > "$log" 2>&1
  local status=$?
  grep -E "ERROR|errors" "$log" | head -20
  if [ $status -eq 0 ] && [ "$(grep -E '^TEST (PASS|FAIL)' "$log" | tail -1)" = "TEST PASS" ]; then
    echo "$name: PASS"
    passed=$((passed + 1))
  else
    echo "$name: FAIL (exit $status, see $log)"
    failed=$((failed + 1))
  fi
}

for slot_cycles in 8 9; do
  run_bench normalizer_$slot_cycles tb_normalizer -GSLOT_CYCLES=$slot_cycles
  run_bench upsampler_$slot_cycles tb_upsampler -GSLOT_CYCLES=$slot_cycles
done
run_bench compositor tb_compositor

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
