#!/bin/bash
# Plants each survivor of the top-level mutation check in a scratch copy of its RTL file; its unit bench must fail.
# Usage: tests/unit/mutants.sh [NAME ...]    (BUILD and THREADS from the environment)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
mkdir -p "${BUILD:-build/unit}" || exit 1
folder=$(cd "${BUILD:-build/unit}" && pwd)/mutants

# Name, RTL file, unit bench, the text as written and the mutant's text
mutants=(
  "reset_first_stage|rtl/rfc_reset_sync.sv|top|      first_stage <= 1'b1;
      second_stage <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      second_stage <= first_stage;
    end
  end|      second_stage <= 1'b1;
    end else begin
      second_stage <= first_stage;
    end
  end

  always_ff @(posedge clk) begin
    first_stage <= 1'b0;
  end"
  "scale_window_bit20|rtl/rfc_solve_scale.sv|solve|assign window[j] = (right_shift <= 6'(j - 15));|assign window[j] = (right_shift <= ((j == 20) ? 6'd7 : 6'(j - 15)));"
  "fallback_stuck|rtl/rfc_solve.sv|solve|fallback_e2_q <= det_negative_q;|fallback_e2_q <= 1'b0;"
)

plant() {
  python3 - "$@" <<'PLANT'
import pathlib
import sys

source, old, new, target = sys.argv[1:]
text = pathlib.Path(source).read_text()
if text.count(old) != 1:
    sys.exit(f"{source}: the text to change appears {text.count(old)} times, not once")
pathlib.Path(target).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(target).write_text(text.replace(old, new))
PLANT
}

missed=0
for entry in "${mutants[@]}"; do
  IFS='|' read -r -d '' name source bench old new <<< "$entry"
  new=${new%$'\n'}
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  target=$folder/$name/$(basename "$source")
  log=$folder/$name/run.log
  if ! plant "$source" "$old" "$new" "$target"; then
    echo "$name: NOT PLANTED"
    missed=$((missed + 1))
    continue
  fi
  diff -u "$source" "$target" | tail -n +3 | sed 's/^/  /'

  BUILD=$folder/$name/build UNIT_RTL=$target tests/unit/run.sh "$bench" > "$log" 2>&1
  status=$?
  grep -E "^  (source|scaling|SOLVE_MULTIPLIERS|ERROR|[a-z_0-9]+: (PASS|FAIL))|^(top|backend|boxsum|solve): |^UNIT" "$log" \
    | sed 's/^ *//; s/^/  /' | head -30
  if [ $status -ne 0 ] && grep -q "^UNIT FAIL" "$log" && grep -q "in place of $source" "$log"; then
    echo "$name: caught by the $bench bench"
  else
    echo "$name: NOT CAUGHT by the $bench bench (exit $status, see $log)"
    missed=$((missed + 1))
  fi
done

[ $missed -eq 0 ]
