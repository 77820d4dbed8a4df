"""Change of slew at the load pins of rfc from the global-route estimate to extraction, for ROUTE_SLEW_MARGIN.

Usage: slew_margin.py GLOBAL_ROUTE EXTRACTED LIMIT MARGIN

GLOBAL_ROUTE and EXTRACTED are the slew reports of scripts/slew_study.tcl: every pin whose worst slew over the
corners lies above the study's floor, with its slew in ps. LIMIT is the slew limit in ps (320) and MARGIN the
ROUTE_SLEW_MARGIN of the build, in percent. A pin that GLOBAL_ROUTE does not list lay under the floor there; it is
taken at the floor, an upper bound. For each level of extracted slew, the script prints how many pins reached it
and the least global-route slew among them, which is the highest repair target that would have seen them all,
and the margin that target means. Any line that does not parse, a report without its header or no pin stops the
script with an error.
"""

import re
import sys

ROW = re.compile(r"^(\S+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(-?\d+\.\d+) \((VIOLATED|MET)\)$")
OTHER = re.compile(r"^(|max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$")


def read(path):
    slews = {}
    floors = set()
    header = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            row = ROW.match(text)
            if row:
                name, limit, slew = row.group(1), float(row.group(2)), float(row.group(3))
                if name in slews:
                    sys.exit(f"{path}:{number}: pin {name} listed twice")
                slews[name] = slew
                floors.add(limit)
            elif OTHER.match(text):
                header = header or text == "max slew"
            else:
                sys.exit(f"{path}:{number}: unread line {text!r}")
    if not header:
        sys.exit(f"{path}: no 'max slew' header")
    if not slews:
        sys.exit(f"{path}: no pin")
    if len(floors) != 1:
        sys.exit(f"{path}: more than one limit in the report: {sorted(floors)}")
    return slews, floors.pop()


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    routed, floor = read(sys.argv[1])
    extracted, floor_extracted = read(sys.argv[2])
    if floor != floor_extracted:
        sys.exit(f"the two reports have floors of {floor} and {floor_extracted} ps")
    limit = float(sys.argv[3])
    margin = float(sys.argv[4])
    target = limit * (1 - margin / 100)
    print(f"global route {sys.argv[1]}")
    print(f"extracted    {sys.argv[2]}")
    print(f"pins over the {floor:.0f} ps floor: {len(routed)} on global routes, {len(extracted)} extracted")
    print(f"limit {limit:.0f} ps; ROUTE_SLEW_MARGIN {margin:.0f}%, a repair target of {target:.1f} ps")
    print("extracted at least   pins   least global-route slew   margin that takes them all in")
    for level in (250, 280, 300, limit):
        pins = [name for name, slew in extracted.items() if slew >= level]
        if not pins:
            print(f"  {level:6.0f} ps {0:10d}   -")
            continue
        least = min(routed.get(name, floor) for name in pins)
        print(f"  {level:6.0f} ps {len(pins):10d}   {least:8.1f} ps               {100 * (1 - least / limit):5.1f}%")
    ratios = sorted(slew / routed.get(name, floor) for name, slew in extracted.items() if slew >= 250)
    if ratios:
        print(f"extracted over global-route slew, pins at 250 ps or more extracted: median "
              f"{ratios[len(ratios) // 2]:.2f}, largest {ratios[-1]:.2f}")
    over = sorted(((slew, name) for name, slew in extracted.items() if slew > limit), reverse=True)
    print(f"pins over the limit extracted: {len(over)}")
    for slew, name in over[:10]:
        print(f"  {slew:7.1f} ps (global route {routed.get(name, floor):7.1f} ps)  {name}")
    print(f"pins over the repair target on global routes: {sum(1 for slew in routed.values() if slew > target)}")


if __name__ == "__main__":
    main()
