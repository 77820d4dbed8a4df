#!/bin/bash
# scripts/slvt_share.py on the synthesized netlist and on planted netlists
set -uo pipefail
cd "$(dirname "$0")/../.."
source tests/checks/expect.sh

check=scripts/slvt_share.py
netlist=${SYNTH_NETLIST:-build/rfc/1_synth.v}
work=build/checks/slvt_share_test
failures=0

rm -rf "$work"
mkdir -p "$work"

# expect STATUS WORDS NAME NETLIST: the check exits with STATUS and prints WORDS
expect() { expect_run "$1" "$2" "$3" python3 "$check" "$4"; }

# cells NUMBER CELL: that many instances of CELL
cells() {
  local index
  for ((index = 0; index < $1; index++)); do
    echo "  $2 \\u_cell.$2.$index  (.A(a), .Y(y));"
  done
}

# small netlist: SLVT_CELLS of 20 are SLVT, and fill, tap and decap cells come on top
small() {
  echo "module rfc(a, y);"
  echo "  input a; output y; wire a; wire y;"
  cells "$1" INVx1_ASAP7_75t_SL
  cells $((16 - $1)) INVx1_ASAP7_75t_R
  cells 4 BUFx2_ASAP7_75t_L
  cells 3 FILLERxp5_ASAP7_75t_SL
  cells 2 DECAPx2_ASAP7_75t_SL
  echo "  TAPCELL_ASAP7_75t_SL tap_0 ();"
  echo "  fakeram7_256x32 u_macro (.clk(a));"
  echo "endmodule"
}
small 7 > "$work/limit.v"
small 8 > "$work/over.v"

# the same cells with the SLVT ones in a submodule that is placed twice
{
  echo "module part(a, y);"
  echo "  input a; output y;"
  cells 3 NAND2xp5_ASAP7_75t_SL
  echo "endmodule"
  echo "module rfc(a, y);"
  echo "  input a; output y;"
  echo "  part first (.a(a), .y(y)), second (.a(a), .y(y));"
  cells 10 INVx1_ASAP7_75t_R
  cells 4 BUFx2_ASAP7_75t_L
  echo "endmodule"
} > "$work/hierarchy.v"

# synthesized netlist with every RVT cell swapped for its SLVT twin
if [[ -s $netlist ]]; then
  sed -E 's/^(\s*[A-Za-z0-9]+_ASAP7_75t_)R(\s)/\1SL\2/' "$netlist" > "$work/all_slvt.v"
  sed '100a\  this line is no verilog' "$netlist" > "$work/garbled.v"
  expect 0 "slvt_share: PASS" synthesized "$netlist"
  expect 1 "slvt_share: FAIL" all_slvt "$work/all_slvt.v"
  expect 1 "unparsed netlist, line 101" garbled "$work/garbled.v"
else
  echo "FAILED: no netlist $netlist (run make synth first)"
  failures=$((failures + 1))
fi

expect 0 "SLVT 35.0 % (7 of 20 standard cells" limit "$work/limit.v"
expect 1 "SLVT 40.0 % (8 of 20 standard cells" over "$work/over.v"
expect 0 "SLVT 30.0 % (6 of 20 standard cells" hierarchy "$work/hierarchy.v"
expect 1 "can't read the netlist" missing "$work/missing.v"

exit $((failures > 0))
