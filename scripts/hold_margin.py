"""Change of hold slack at FF between two parasitic estimates of rfc, endpoint by endpoint.

Usage: hold_margin.py EARLIER LATER [BELOW]

EARLIER and LATER are files of write_hold_slacks (flow/timing.tcl): one line an endpoint, its name and its slack
in ps, for every endpoint within 60 ps. The endpoints taken are those that EARLIER lists with a slack below BELOW
ps (default 40): those that a hold repair to a margin under BELOW would have seen. An endpoint that LATER does not
list lies beyond its 60 ps there, so it gained; it counts as a gain of (60 - earlier slack), a lower bound. The
script prints the distribution of the change (later less earlier) and the least margin that would have kept every
taken endpoint at or above zero in LATER. Any line that does not parse, an empty file or no endpoint taken stops
the script with an error.
"""

import math
import sys

LIMIT = 60.0


def read(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: expected an endpoint and a slack, got {line.strip()!r}")
            try:
                slack = float(fields[1])
            except ValueError:
                sys.exit(f"{path}:{number}: slack {fields[1]!r} is not a number")
            if not math.isfinite(slack) or slack > LIMIT + 0.01:
                sys.exit(f"{path}:{number}: slack {slack} lies outside the file's 60 ps")
            if fields[0] in slacks:
                sys.exit(f"{path}:{number}: endpoint {fields[0]} listed twice")
            slacks[fields[0]] = slack
    if not slacks:
        sys.exit(f"{path}: no endpoint")
    return slacks


def quantile(values, share):
    index = min(len(values) - 1, max(0, int(math.floor(share * (len(values) - 1)))))
    return values[index]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    earlier = read(sys.argv[1])
    later = read(sys.argv[2])
    below = float(sys.argv[3]) if len(sys.argv) == 4 else 40.0
    taken = {name: slack for name, slack in earlier.items() if slack < below}
    if not taken:
        sys.exit(f"no endpoint of {sys.argv[1]} lies below {below} ps")
    changes = []
    beyond = 0
    for name, slack in taken.items():
        if name in later:
            changes.append((later[name] - slack, name, slack, later[name]))
        else:
            beyond += 1
            changes.append((LIMIT - slack, name, slack, None))
    changes.sort()
    values = [change for change, *_ in changes]
    print(f"earlier {sys.argv[1]}")
    print(f"later   {sys.argv[2]}")
    print(f"endpoints below {below:.1f} ps earlier: {len(taken)} ({beyond} beyond {LIMIT:.0f} ps later)")
    print("change of slack, later less earlier, ps:")
    for label, share in [("least", 0.0), ("0.1%", 0.001), ("1%", 0.01), ("5%", 0.05), ("median", 0.5),
                         ("95%", 0.95)]:
        print(f"  {label:7s} {quantile(values, share):8.2f}")
    losses = [change for change in values if change < 0]
    print(f"endpoints that lost slack: {len(losses)}")
    for change, name, before, after in changes[:10]:
        print(f"  {change:8.2f}  {before:7.2f} -> {after:7.2f}  {name}")
    need = max(0.0, -values[0])
    print(f"least margin that keeps every endpoint taken at or above 0 ps later: {need:.1f} ps")
    negative = [name for name, slack in later.items() if slack < 0]
    print(f"endpoints below 0 ps later: {len(negative)}; least slack later {min(later.values()):.2f} ps")


if __name__ == "__main__":
    main()
