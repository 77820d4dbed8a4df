"""Hold-buffer and cell-area budget of the final rfc netlist, read from the output of scripts/area_breakdown.py.

Usage: check_hold_budget.py BREAKDOWN_TXT

The budgets are the project's own targets of release 1.1, not limits of the specification: at most 10,000 hold
buffers in the final netlist, at most 1,000 of them added by the shift-mode stage (4_cts), and at most 11,000 um2
of final logic (standard cells, taps and fill aside). The breakdown must have ended with its classes adding up to
the final logic; a missing, repeated or unparsed summary line fails the check.
"""

import re
import sys

MAX_HOLD = 10000
MAX_SHIFT_HOLD = 1000
MAX_AREA_UM2 = 11000.0

HOLD = re.compile(r"^Hold buffers in the final netlist: (\d+) \(4_2_func (\d+), 4_cts (\d+), 5_1_grt (\d+)\)$")
AREA = re.compile(r"^Final logic area: ([\d,]+\.\d+) um2$")
COMPLETE = "The classes add up exactly to the final logic."


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    holds, areas, complete = [], [], 0
    with open(sys.argv[1]) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("Hold buffers in the final netlist"):
                match = HOLD.match(line)
                if not match:
                    sys.exit(f"check_hold_budget: unparsed line: {line}")
                holds.append([int(group) for group in match.groups()])
            elif line.startswith("Final logic area"):
                match = AREA.match(line)
                if not match:
                    sys.exit(f"check_hold_budget: unparsed line: {line}")
                areas.append(float(match.group(1).replace(",", "")))
            elif line == COMPLETE:
                complete += 1
    if complete != 1 or len(holds) != 1 or len(areas) != 1:
        sys.exit(f"check_hold_budget: {sys.argv[1]} is not one complete breakdown "
                 f"({complete} completion lines, {len(holds)} hold lines, {len(areas)} area lines)")
    total, func, shift, route = holds[0]
    if func + shift + route != total:
        sys.exit(f"check_hold_budget: stage counts {func} + {shift} + {route} do not make {total}")
    area = areas[0]
    failures = []
    if total > MAX_HOLD:
        failures.append(f"{total} hold buffers, budget {MAX_HOLD}")
    if shift > MAX_SHIFT_HOLD:
        failures.append(f"{shift} shift-mode hold buffers, budget {MAX_SHIFT_HOLD}")
    if area > MAX_AREA_UM2:
        failures.append(f"{area:,.3f} um2 of final logic, budget {MAX_AREA_UM2:,.0f}")
    print(f"hold buffers {total} (functional {func}, shift-mode {shift}, global route {route}); "
          f"final logic {area:,.3f} um2")
    if failures:
        print("FAIL: " + "; ".join(failures))
        sys.exit(1)
    print("PASS: within the hold-buffer and area budgets")


if __name__ == "__main__":
    main()
