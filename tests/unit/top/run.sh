#!/bin/bash
# Builds and runs the unit testbenches of the top-level infrastructure with Verilator.
# Usage: tests/unit/top/run.sh [SEED]    (BUILD, THREADS and UNIT_RTL may be set in the environment)
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build}/unit_top
threads=${THREADS:-2}
seed=${1:-1}
here=tests/unit/top
cd "$root"

# Sources: the package, the RTL under test and the behavioural models of the kit's cell and macros
rtl=(rtl/rfc_pkg.sv rtl/rfc_registers.sv rtl/rfc_settings.sv rtl/rfc_synchronizer.sv rtl/rfc_reset_sync.sv
     rtl/rfc_clock_gate.sv rtl/rfc_sram_256x128.sv rtl/rfc_sram_256x32.sv)
source "$root/tests/unit/replace_rtl.sh"
models=($here/ICGx1_ASAP7_75t_L.v $here/fakeram_256x128.v $here/fakeram7_256x32.v)

passed=0
failed=0
declare -A built
build_bench() {
  verilator --binary --timing -j "$threads" --timescale 1ns/1ps --x-assign unique --x-initial unique \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module "$1" --Mdir "$build/$1" -o "$1" \
    "${rtl[@]}" "${models[@]}" "$here/$1.sv" > "$build/$1.build.log" 2>&1
}

for bench in tb_settings tb_infrastructure; do
  built[$bench]=0
  mkdir -p "$build"
  # An object folder that Verilator takes as current but that lacks the binary is built afresh
  build_bench "$bench"
  status=$?
  if [ $status -eq 0 ] && [ ! -x "$build/$bench/$bench" ]; then
    rm -rf "${build:?}/$bench"
    build_bench "$bench"
    status=$?
  fi
  if [ $status -eq 0 ] && [ -x "$build/$bench/$bench" ]; then
    built[$bench]=1
  else
    echo "$bench: build failed, see $build/$bench.build.log"
  fi
done

# Runs: name, bench and plusargs. The slow core checks that the handshake does
# not rely on the ratio of the two clocks.
runs=("settings tb_settings"
      "settings_slow_core tb_settings +core_period_ps=7000"
      "infrastructure tb_infrastructure")
for entry in "${runs[@]}"; do
  read -r name bench plusargs <<< "$entry"
  log=$build/$name.log
  if [ "${built[$bench]}" != 1 ]; then
    echo "$name: FAIL (not built)"
    failed=$((failed + 1))
    continue
  fi
  # shellcheck disable=SC2086
  timeout 300 "$build/$bench/$bench" +verilator+seed+"$seed" +verilator+rand+reset+2 +seed="$seed" $plusargs > "$log" 2>&1
  status=$?
  grep -E "ERROR|checks," "$log" | head -20
  if [ $status -eq 0 ] && [ "$(grep -E '^TEST (PASS|FAIL)' "$log" | tail -1)" = "TEST PASS" ]; then
    echo "$name: PASS"
    passed=$((passed + 1))
  else
    echo "$name: FAIL (exit $status, see $log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
