"""Tables of the hold buffers of rfc by endpoint class, clock skew and slack before repair."""
# Usage: python3 scripts/hold_diagnosis.py OUT_DIR... (folders written by scripts/hold_diagnosis.tcl)

import csv
import os
import statistics
import sys
from collections import Counter

CLASSES = ["scan", "data", "reset", "sram", "other"]
CLASS_NAMES = {"scan": "scan link", "data": "functional data", "reset": "reset or removal", "sram": "SRAM input",
               "other": "other", "mixed": "several classes"}
SKEW_BINS = [-1e9, 0, 20, 40, 60, 80, 100, 120, 1e9]
SLACK_BINS = [-1e9, -60, -40, -20, 0, 5, 20, 25, 1e9]


def fail(message):
    sys.exit(f"hold_diagnosis: {message}")


def read_table(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} holds no row")
    return rows


def read_stage(folder):
    path = os.path.join(folder, "stage.txt")
    if not os.path.isfile(path):
        fail(f"no {path}")
    settings = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.rstrip("\n").partition(" ")
            settings[key] = value
    endpoints = read_table(os.path.join(folder, "endpoints.tsv"))
    buffers = read_table(os.path.join(folder, "buffers.tsv"))
    if len(buffers) != int(settings["buffers"]):
        fail(f"{folder}: buffers.tsv lists {len(buffers)} buffers, stage.txt {settings['buffers']}")
    for row in endpoints:
        if row["class"] not in CLASSES:
            fail(f"{folder}: endpoint {row['endpoint']} has class {row['class']}")
    return settings, endpoints, buffers


def number(value):
    return None if value == "-" else float(value)


# skew as the hold check sees it: late capture arrival less the common path credit, less the early launch
def check_skew(row):
    if "-" in (row["capture_late"], row["crpr"], row["launch_early"]):
        return None
    return float(row["capture_late"]) - float(row["crpr"]) - float(row["launch_early"])


def midway_skew(row):
    if row["capture_mid"] == "-" or row["launch_mid"] == "-":
        return None
    return float(row["capture_mid"]) - float(row["launch_mid"])


def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{item:<{width}}" for item, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{item:<{width}}" for item, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def spread(values):
    if not values:
        return ["-", "-", "-", "-"]
    return [f"{min(values):.1f}", f"{statistics.median(values):.1f}", f"{max(values):.1f}", f"{len(values):,}"]


def binned(values, bins, unit="ps"):
    rows = []
    for low, high in zip(bins, bins[1:]):
        count = sum(1 for value in values if low <= value < high)
        if low < -1e8:
            label = f"below {high:g} {unit}"
        elif high > 1e8:
            label = f"{low:g} {unit} and above"
        else:
            label = f"{low:g} to {high:g} {unit}"
        rows.append((label, f"{count:,}"))
    return rows


def summarize(folder):
    settings, endpoints, buffers = read_stage(folder)
    stage = settings["stage"]
    margin = float(settings["margin"])
    by_name = {row["endpoint"]: row for row in endpoints}
    print(f"Stage {stage}: {settings['earlier']} to {settings['later']} in {settings['build']}, "
          f"{os.path.basename(settings['sdc'])}, margin {margin:g} ps, {len(buffers):,} hold buffers")
    print()

    # buffers and endpoints by class
    buffer_classes = Counter()
    combinations = Counter()
    via_logic = 0
    for buffer in buffers:
        names = buffer["endpoints"].split(",")
        for name in names:
            if name not in by_name:
                fail(f"{folder}: {buffer['buffer']} serves {name}, which endpoints.tsv lacks")
        classes = sorted({by_name[name]["class"] for name in names})
        if len(classes) == 1:
            buffer_classes[classes[0]] += 1
        else:
            buffer_classes["mixed"] += 1
            combinations[" and ".join(CLASS_NAMES[label] for label in classes)] += 1
        via_logic += "logic" in buffer["via"].split(",")
    served = [row for row in endpoints if int(row["buffers"]) > 0]
    endpoint_classes = Counter(row["class"] for row in served)
    rows = []
    for label in CLASSES + ["mixed"]:
        if buffer_classes[label] or endpoint_classes[label]:
            rows.append((CLASS_NAMES[label], f"{buffer_classes[label]:,}", f"{endpoint_classes[label]:,}"))
    rows.append(("total", f"{sum(buffer_classes.values()):,}", f"{len(served):,}"))
    print(table(["Endpoint class", "Buffers", "Endpoints"], rows))
    details = Counter((row["class"], row["detail"]) for row in served if row["class"] != "scan")
    if details:
        print()
        print(table(["Class", "Pin or kind", "Endpoints"],
                    [(CLASS_NAMES[key[0]], key[1], f"{count:,}") for key, count in sorted(details.items())]))
    if combinations:
        print()
        print(table(["Buffers serving several classes", "Buffers"],
                    [(label, f"{count:,}") for label, count in combinations.most_common()]))
    print()
    print(f"{via_logic:,} buffers reach their endpoint through logic, the rest through buffers alone.")
    print()

    # scan links, buffered and not
    links = [row for row in endpoints if row["class"] == "scan"]
    buffered = [row for row in links if int(row["buffers"]) > 0]
    rows = []
    for label, group in (("buffered here", buffered), ("not buffered here", [r for r in links if r not in buffered])):
        crossing = sum(1 for row in group if row["launch_leaf"] != row["capture_leaf"])
        shared = [float(row["slack_ff"]) + check_skew(row) for row in group]
        rows.append((label, f"{len(group):,}", f"{crossing:,}",
                     f"{sum(1 for value in shared if value >= 0):,}",
                     f"{sum(1 for value in shared if value >= margin):,}",
                     spread(shared)[1]))
    print(table(["Scan links", "Links", "Across leaves", "Shared leaf >= 0", f"Shared leaf >= {margin:g} ps",
                 "Shared-leaf slack median (ps)"], rows))
    print()
    if buffered:
        rows = [("capture minus launch, midway arrivals", *spread([midway_skew(row) for row in buffered])),
                ("capture minus launch, as the check sees it", *spread([check_skew(row) for row in buffered])),
                ("derate left after the common path credit",
                 *spread([check_skew(row) - midway_skew(row) for row in buffered])),
                ("data path delay (clock to QN, wire)", *spread([float(row["data_delay"]) for row in buffered])),
                ("slack at FF before repair", *spread([float(row["slack_ff"]) for row in buffered])),
                ("worst slack over SS, TT, FF", *spread([float(row["worst_slack"]) for row in buffered])),
                ("slack at FF with a shared leaf",
                 *spread([float(row["slack_ff"]) + check_skew(row) for row in buffered]))]
        print(table(["Buffered scan links (ps)", "Least", "Median", "Most", "Count"], rows))
        print()
        skews = [midway_skew(row) for row in buffered]
        slacks = [float(row["slack_ff"]) for row in buffered]
        skew_rows = binned(skews, SKEW_BINS)
        slack_rows = binned(slacks, SLACK_BINS)
        print(table(["Capture minus launch at FF", "Links"], skew_rows))
        print()
        print(table(["Slack at FF before repair", "Links"], slack_rows))
        print()
        shared = [float(row["slack_ff"]) + check_skew(row) for row in buffered]
        print(table(["Slack at FF with a shared leaf", "Links"], binned(shared, [-1e9, 0, 10, 15, 20, 25, 30, 1e9])))
        print()
        scenes = Counter(row["worst_scene"] for row in buffered)
        print("Worst scene of the buffered links: " + ", ".join(f"{scene} {count:,}" for scene, count in
                                                              sorted(scenes.items())))
        print()

    # functional data
    data = [row for row in served if row["class"] == "data"]
    if data:
        registered = [row for row in data if midway_skew(row) is not None]
        rows = [("capture minus launch, midway arrivals", *spread([midway_skew(row) for row in registered])),
                ("capture minus launch, as the check sees it", *spread([check_skew(row) for row in registered])),
                ("slack at FF before repair", *spread([float(row["slack_ff"]) for row in data])),
                ("worst slack over SS, TT, FF", *spread([float(row["worst_slack"]) for row in data])),
                ("data path delay at FF", *spread([float(row["data_delay"]) for row in data]))]
        print(table(["Buffered functional endpoints (ps)", "Least", "Median", "Most", "Count"], rows))
        print()
        crossing = sum(1 for row in registered if row["launch_leaf"] != row["capture_leaf"])
        print(f"{len(data) - len(registered):,} are launched from a port. Of the {len(registered):,} launched from a "
              f"register or an SRAM, {crossing:,} cross from one clock leaf to another.")
        print()
        print(table(["Capture minus launch at FF", "Endpoints"], binned([midway_skew(row) for row in registered],
                                                                          SKEW_BINS)))
        print()
        print(table(["Slack at FF before repair", "Endpoints"], binned([float(row["slack_ff"]) for row in data],
                                                                         SLACK_BINS)))
        print()
        rows = []
        for detail in sorted({row["detail"] for row in data}):
            group = [row for row in data if row["detail"] == detail]
            scenes = Counter(row["worst_scene"] for row in group)
            rows.append((detail, f"{len(group):,}", spread([float(row["slack_ff"]) for row in group])[1],
                         spread([float(row["worst_slack"]) for row in group])[1],
                         ", ".join(f"{scene} {count:,}" for scene, count in sorted(scenes.items()))))
        print(table(["Functional launch", "Endpoints", "Median slack FF (ps)", "Median worst slack (ps)",
                     "Worst scene"], rows))
        print()

    # reset and removal
    resets = [row for row in served if row["class"] == "reset"]
    if resets:
        rows = [(row["endpoint"], row["launch"], row["slack_ff"], f"{row['worst_slack']} ({row['worst_scene']})",
                 row["buffers"]) for row in sorted(resets, key=lambda row: float(row["slack_ff"]))]
        print(table(["Reset endpoint", "Launch", "Slack FF (ps)", "Worst (ps)", "Buffers"], rows[:12]))
        if len(rows) > 12:
            print(f"... and {len(rows) - 12:,} more")
        print()


def main():
    if len(sys.argv) < 2:
        fail("usage: python3 scripts/hold_diagnosis.py OUT_DIR...")
    for folder in sys.argv[1:]:
        summarize(folder)


if __name__ == "__main__":
    main()
