#!/bin/bash
# scripts/reset_xcheck.sh on the synthesized netlist and on planted copies of it
set -uo pipefail
cd "$(dirname "$0")/../.."
source tests/checks/expect.sh

check=scripts/reset_xcheck.sh
netlist=${SYNTH_NETLIST:-build/rfc/1_synth.v}
work=build/checks/reset_xcheck_test
failures=0

if [[ ! -s $netlist ]]; then
  echo "FAILED: no netlist $netlist (run make synth first)"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# expect STATUS WORDS NAME NETLIST: the check exits with STATUS and prints WORDS
expect() { expect_run "$1" "$2" "$3" "$check" "$4" "$work/$3"; }

# The guide port's ready flop loads its own output instead of its reset logic,
# so it keeps the unknown value it starts with.
flop='u_reducer\.u_skid\.ready_reg'
output=$(sed -n "/^\s*DFFHQN[A-Za-z0-9_]* \\\\$flop /,/);/s/.*\.QN(\([^)]*\)).*/\1/p" "$netlist")
sed "/^\s*DFFHQN[A-Za-z0-9_]* \\\\$flop /,/);/s/\.D([^)]*)/.D($output)/" "$netlist" > "$work/unreset.v"
if [[ $(diff "$netlist" "$work/unreset.v" | grep -c '^>') != 1 ]]; then
  echo "FAILED: could not plant the unreset guide_ready flop ($flop not found)"
  failures=$((failures + 1))
fi
head -n 2000 "$netlist" > "$work/truncated.v"

expect 0 "reset_xcheck: PASS" clean "$netlist"
expect 1 "guide_ready=x" unreset "$work/unreset.v"
expect 1 "iverilog stopped" truncated "$work/truncated.v"
expect 1 "netlist missing" missing "$work/missing.v"

exit $((failures > 0))
