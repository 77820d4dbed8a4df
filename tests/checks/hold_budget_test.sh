#!/bin/bash
# scripts/check_hold_budget.py on planted breakdown summaries: within budget, over each budget, incomplete, unparsed
set -uo pipefail
cd "$(dirname "$0")/../.."
source tests/checks/expect.sh

check=scripts/check_hold_budget.py
work=build/checks/hold_budget_test
failures=0

rm -rf "$work"
mkdir -p "$work"

# expect STATUS WORDS NAME FILE: the check exits with STATUS and prints WORDS
expect() { expect_run "$1" "$2" "$3" python3 "$check" "$4"; }

# summary TOTAL FUNC SHIFT ROUTE AREA: the tail of an area_breakdown.py output
summary() {
  echo "Final logic (6_final.odb, taps and fill aside): 80,000 cells, $5 um2"
  echo "The classes add up exactly to the final logic."
  echo
  echo "Hold buffers in the final netlist: $1 (4_2_func $2, 4_cts $3, 5_1_grt $4)"
  echo "Final logic area: $5 um2"
}

summary 8000 6000 500 1500 10,950.125 > "$work/within.txt"
expect 0 "PASS" "within every budget" "$work/within.txt"
summary 10001 8000 500 1501 10,950.125 > "$work/total.txt"
expect 1 "10001 hold buffers, budget 10000" "one hold buffer over" "$work/total.txt"
summary 8000 6000 1001 999 10,950.125 > "$work/shift.txt"
expect 1 "1001 shift-mode hold buffers" "shift-mode stage over" "$work/shift.txt"
summary 8000 6000 500 1500 11,000.001 > "$work/area.txt"
expect 1 "11,000.001 um2 of final logic" "area over" "$work/area.txt"
summary 8000 6000 500 1499 10,950.125 > "$work/sum.txt"
expect 1 "do not make 8000" "stages that do not add up" "$work/sum.txt"
summary 8000 6000 500 1500 10,950.125 | grep -v "add up exactly" > "$work/incomplete.txt"
expect 1 "is not one complete breakdown" "breakdown that stopped" "$work/incomplete.txt"
summary 8000 6000 500 1500 10,950.125 | sed 's/5_1_grt 1500/5_1_grt many/' > "$work/unparsed.txt"
expect 1 "unparsed line" "unparsed count" "$work/unparsed.txt"
: > "$work/empty.txt"
expect 1 "is not one complete breakdown" "empty file" "$work/empty.txt"
expect 1 "No such file" "missing file" "$work/missing.txt"

exit $((failures > 0))
