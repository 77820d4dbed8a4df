#!/usr/bin/env python3
"""Short excerpts of a sign-off run and of the flow's reports, for the hand-off to chip integration."""

import argparse
import fnmatch
import json
import math
import pathlib
import re
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
CORNERS = ("SS", "TT", "FF")
SETUP_ROLES = ("setup", "recovery", "output setup")
HOLD_ROLES = ("hold", "removal", "output hold")


class Unreadable(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Unreadable(message)


def read_text(path):
    need(path.is_file(), f"{path} is missing")
    return path.read_text(errors="replace")


def ps(ns):
    return f"{1000.0 * ns:+.1f}"


def check(report, name):
    checks = report.get("checks", {})
    need(name in checks, f"report.json has no {name} check (a run with --only?)")
    entry = checks[name]
    need(entry.get("status") not in (None, "n/a", "not run"),
         f"report.json: the {name} check has status {entry.get('status')!r}, so there is nothing to quote")
    return entry


def items(entry, name):
    found = {item["name"]: item for item in entry.get("items", [])}
    need(found, f"report.json: the {name} check lists no items")
    return found


def figure(report, key):
    figures = report.get("figures", {})
    need(key in figures, f"report.json has no figure {key}")
    return figures[key]


def table(rows, header):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


# sign-off timer tables
class Session:
    def __init__(self, folder):
        self.folder = folder
        self.slacks = []
        self.worst = {}
        self.ports = {}
        self.clocks = []
        text = read_text(folder / "sta.tsv")
        need(text.rstrip().endswith("end"), f"{folder / 'sta.tsv'} is cut short (no closing 'end' row)")
        for number, line in enumerate(text.splitlines(), 1):
            fields = line.split("\t")
            try:
                if fields[0] == "slack":
                    side, role, at_port, slack, end, start = fields[1:7]
                    self.slacks.append((side, role, float(slack), end, start))
                elif fields[0] == "worst":
                    self.worst[fields[1]] = float(fields[2])
                elif fields[0] == "port":
                    self.ports[fields[1]] = (fields[2], fields[5] == "1")
                elif fields[0] == "clock":
                    self.clocks.append(fields[1])
            except (ValueError, IndexError):
                raise Unreadable(f"{folder / 'sta.tsv'} line {number} can't be read: {line[:80]!r}")
        need(self.slacks, f"{folder / 'sta.tsv'} has no slack rows")
        need(self.ports, f"{folder / 'sta.tsv'} has no port rows")
        need(self.clocks, f"{folder / 'sta.tsv'} has no clock rows")

    def summary(self, roles, side):
        slacks = [row[2] for row in self.slacks if row[1] in roles]
        need(slacks, f"{self.folder / 'sta.tsv'} has no {'/'.join(roles)} rows")
        worst = min(slacks)
        need(side in self.worst and math.isclose(worst, self.worst[side], abs_tol=1e-6),
             f"{self.folder / 'sta.tsv'}: the worst {side} row ({self.worst.get(side)}) is not the least slack ({worst})")
        negative = [slack for slack in slacks if slack < 0]
        return worst, sum(negative), len(negative), len(slacks)


def sessions(signoff):
    timing = signoff / "timing"
    need(timing.is_dir(), f"{timing} is missing")
    modes = sorted(path.name for path in timing.iterdir() if path.is_dir())
    need(modes, f"{timing} holds no mode")
    found = {}
    for mode in modes:
        for corner in CORNERS:
            found[mode, corner] = Session(timing / mode / corner)
    return found


def timing_summary(report, found):
    rows = []
    for (mode, corner), session in found.items():
        setup = session.summary(SETUP_ROLES, "max")
        hold = session.summary(HOLD_ROLES, "min")
        for kind, values in (("setup", setup), ("hold", hold)):
            key = f"{kind}_slack_{mode}_{corner}_ns"
            need(math.isclose(values[0], figure(report, key), abs_tol=1e-6),
                 f"{session.folder / 'sta.tsv'}: worst {kind} {values[0]} differs from report.json {key}")
        rows.append([mode, corner,
                     ps(setup[0]), f"{1000.0 * setup[1]:.1f}", f"{setup[2]} of {setup[3]}",
                     ps(hold[0]), f"{1000.0 * hold[1]:.1f}", f"{hold[2]} of {hold[3]}"])
    lines = ["Setup and hold (ps; every endpoint's worst path, with recovery, removal and output checks)", ""]
    lines += table(rows, ["Mode", "Corner", "Setup WNS", "TNS", "Failing", "Hold WNS", "TNS", "Failing"])
    entry = items(check(report, "slack"), "slack")
    lines += ["", "Worst paths as the sign-off names them:"]
    for (mode, corner) in found:
        for kind in ("setup", "hold", "removal"):
            item = entry.get(f"{kind}/{mode}/{corner}")
            if item:
                lines.append(f"  {kind}/{mode}/{corner}: {item['text']}")
    return lines


# path reports
def path_blocks(path):
    text = read_text(path)
    blocks = [block for block in re.split(r"\n(?=Startpoint: )", text) if block.startswith("Startpoint: ")]
    need(blocks, f"{path} holds no path")
    return blocks


def short_path(block, source):
    lines = block.splitlines()
    header = []
    for line in lines:
        header.append(line)
        if line.startswith("Path Type:"):
            break
    else:
        raise Unreadable(f"{source}: a path has no 'Path Type' line")
    start = re.match(r"Startpoint: (\S+)", lines[0]).group(1)
    end_line = next((line for line in lines if line.startswith("Endpoint: ")), None)
    need(end_line, f"{source}: a path has no Endpoint line")
    end = end_line.split()[1]
    arrival = [number for number, line in enumerate(lines) if line.rstrip().endswith("data arrival time")]
    required = [number for number, line in enumerate(lines) if line.rstrip().endswith("data required time")]
    slack = [line for line in lines if re.search(r"slack \((MET|VIOLATED)\)", line)]
    need(arrival and required and slack, f"{source}: the path from {start} lacks its arrival, required time or slack")
    columns = [line for line in lines if line.startswith("Fanout")]
    need(columns, f"{source}: the path from {start} has no column line")
    header.append(columns[0])
    launch = lines[len(header):arrival[0] + 1]
    capture = lines[arrival[0] + 1:required[0] + 1]
    pin = re.compile(r"\s[\^v]\s(\S+)")
    pins = [number for number, line in enumerate(launch) if pin.search(line)]
    need(pins, f"{source}: the path from {start} has no pins")
    first = next((number for number in pins if pin.search(launch[number]).group(1).startswith(start)), None)
    need(first is not None, f"{source}: the pin of {start} is not on its path")
    kept = [line for line in launch[:first] if "external delay" in line or "clock network delay" in line]
    kept.append(launch[first])
    data = [number for number in pins if number > first]
    if data:
        kept.append(launch[data[0]])
        if len(data) > 2:
            kept.append(f"{'':>40}... {len(data) - 2} more pins ...")
        if len(data) > 1:
            kept.append(launch[data[-1]])
    kept.append(launch[-1])
    kept.append("")
    for line in capture:
        words = ("clock uncertainty", "reconvergence", "library", "external delay", "max_delay", "data required")
        if any(word in line for word in words) or (pin.search(line) and pin.search(line).group(1).startswith(end)):
            kept.append(line)
    kept += slack[:1]
    return header + kept


def worst_paths(signoff, found):
    lines = []
    for kind, corner, name in (("setup", "SS", "setup.rpt"), ("hold", "FF", "hold.rpt")):
        session = found.get(("func", corner))
        need(session, f"the sign-off has no func/{corner} timing")
        source = session.folder / name
        blocks = path_blocks(source)
        for clock in session.clocks:
            block = next((block for block in blocks if re.search(rf"^Path Group: {re.escape(clock)}$", block, re.M)),
                         None)
            need(block, f"{source} has no path of the group {clock}")
            lines += [f"-- worst {kind} path of {clock} at {corner} ({source.relative_to(signoff)}, ns)", ""]
            lines += ["  " + line if line else "" for line in short_path(block, source)]
            lines.append("")
    return ["Worst paths of each clock in func, setup at SS and hold at FF (short excerpts)", ""] + lines[:-1]


# port budgets
def configuration(path):
    need(path.is_file(), f"{path} is missing")
    entries = []
    pending = [path]
    while pending:
        current = pending.pop(0)
        try:
            data = tomllib.loads(read_text(current))
        except tomllib.TOMLDecodeError as error:
            raise Unreadable(f"{current} can't be read: {error}")
        include = data.get("include", [])
        for name in [include] if isinstance(include, str) else include:
            pending.append(ROOT / name)
        entries += data.get("timing", {}).get("port", [])
    need(entries, f"{path} and its includes give no [[timing.port]] budget")
    return entries


def budget_groups(entries, mode):
    kept = [entry for entry in entries if "modes" not in entry or mode in entry["modes"]]
    specific = [entry for entry in kept if entry["name"] != "*"]
    default = [entry for entry in kept if entry["name"] == "*"]
    return specific + default


def port_budgets(found, config):
    entries = configuration(config)
    lines = [f"Port budgets of the specification ({config.relative_to(ROOT)} with its includes) and their worst "
             "slack over the three corners (ps)", ""]
    rows = []
    for mode in sorted({mode for mode, _ in found}):
        groups = budget_groups(entries, mode)
        ports = found[mode, "SS"].ports
        members = {id(entry): [] for entry in groups}
        for port, (direction, is_clock) in ports.items():
            if is_clock:
                continue
            entry = next((entry for entry in groups if fnmatch.fnmatchcase(port, entry["name"])), None)
            need(entry, f"port {port} falls under no [[timing.port]] budget in mode {mode}")
            members[id(entry)].append((port, direction))
        for entry in groups:
            inputs = {port for port, direction in members[id(entry)] if direction == "input"}
            outputs = {port for port, direction in members[id(entry)] if direction == "output"}
            if not inputs and not outputs:
                continue
            worst = {}
            seen = set()
            for corner in CORNERS:
                for side, role, slack, end, start in found[mode, corner].slacks:
                    if start in inputs and role in ("setup", "recovery", "hold", "removal"):
                        key = ("in", "setup" if side == "max" else "hold")
                        seen.add(start)
                    elif end in outputs and role.startswith("output"):
                        key = ("out", "setup" if side == "max" else "hold")
                    else:
                        continue
                    if key not in worst or slack < worst[key][0]:
                        worst[key] = (slack, corner)
            budget = f"{entry['name']} {entry['input_ns'][1]:g}/{entry['output_ns'][1]:g} ns"
            cells = [f"{ps(worst[key][0])} {worst[key][1]}" if key in worst else "-"
                     for key in (("in", "setup"), ("in", "hold"), ("out", "setup"), ("out", "hold"))]
            rows.append([mode, budget, f"{len(seen)} of {len(inputs)}", cells[0], cells[1], str(len(outputs)),
                         cells[2], cells[3]])
    lines += table(rows, ["Mode", "Budget in/out", "Inputs seen", "In setup", "In hold", "Outputs", "Out setup",
                          "Out hold"])
    lines += ["",
              "The budget is the external input and output delay (max) against each clock. An input counts as seen",
              "where it starts the worst path of some endpoint, the only paths that the sign-off's tables keep; the",
              "slack of the other inputs is not in the run's reports. Outputs are endpoints, so each has its own."]
    return lines


# clocks
def clocks(report, build):
    entry = check(report, "clocks")
    figures = entry.get("figures", {})
    arrivals = {}
    for key, value in figures.items():
        match = re.fullmatch(r"clock_arrival_(.+)_func_(SS|TT|FF)_ns", key)
        if match:
            arrivals[match.group(1), match.group(2)] = value["value"]
    need(arrivals, "report.json: the clocks check has no clock_arrival figures")
    rows = [[clock] + [f"{1000.0 * arrivals[clock, corner]:.1f}" for corner in CORNERS]
            for clock in sorted({clock for clock, _ in arrivals})]
    lines = ["Clock arrival at the registers, mean, func (ps; sign-off)", ""]
    lines += table(rows, ["Clock"] + list(CORNERS))
    lines += ["",
              f"Sign-off: clock_skew {1000.0 * figure(report, 'clock_skew_ns'):.1f} ps, "
              f"port_skew {1000.0 * figure(report, 'port_skew_ns'):.1f} ps, "
              f"clock slew {figure(report, 'clock_slew_ps'):.1f} ps"]
    for name, item in items(entry, "clocks").items():
        if name.startswith("port_skew/func/") or name.startswith("slew/func/"):
            lines.append(f"  {name}: {item['text']}")
    source = build / "clock_report.txt"
    text = read_text(source)
    need("SRAM clock lead" in text, f"{source} has no SRAM clock lead section")
    for corner in CORNERS:
        need(re.search(rf"^{corner}\s+core_clk\s", text, re.M), f"{source} has no core_clk line for {corner}")
    lines += ["", f"Flow's clock report ({build.name}/clock_report.txt, as written):", ""]
    lines += ["  " + line if line else "" for line in text.rstrip().splitlines()]
    return lines


# power and drop
def power(report):
    entry = check(report, "power")
    groups = ["clock", "sequential", "combinational", "macro", "pad"]
    kinds = ["internal", "switching", "leakage"]
    rows = [[group, f"{figure(report, group + '_power_mw'):.2f}"] for group in groups]
    rows.append(["total", f"{figure(report, 'power_mw'):.2f}"])
    lines = ["Power on the workload (mW)", ""]
    lines += table(rows, ["Group", "mW"])
    lines += ["", "By kind: " + ", ".join(f"{kind} {figure(report, kind + '_power_mw'):.2f}" for kind in kinds)]
    total = items(entry, "power").get("total")
    need(total, "report.json: the power check has no total item")
    lines.append(f"  total: {total['text']}")
    lines += [f"  note: {note}" for note in entry.get("notes", [])]
    return lines


def drop(report, signoff):
    entry = check(report, "ir")
    lines = ["Static IR drop", ""]
    for name, item in items(entry, "ir").items():
        lines.append(f"  {name}: {item['text']}")
    lines += [f"  feed: {note}" for note in entry.get("notes", [])]
    for log in sorted((signoff / "ir").glob("*.log")):
        text = read_text(log)
        wanted = ("Worstcase IR drop", "Average IR drop", "Total power", "Supply voltage")
        found = [line.strip() for line in text.splitlines() if line.startswith(wanted)]
        need(len(found) == len(wanted), f"{log} lacks its IR report lines")
        lines.append(f"  {log.relative_to(signoff)}: " + "; ".join(" ".join(line.split()) for line in found))
    need(any((signoff / "ir").glob("*.log")), f"{signoff / 'ir'} holds no log")
    return lines


# decks
def decks(report):
    lines = []
    for name in ("drc", "lvs"):
        entry = check(report, name)
        lines += [f"{name.upper()} ({entry['status']})", ""]
        for item_name, item in items(entry, name).items():
            lines.append(f"  {item_name}: {item['text']}")
        lines += [f"  note: {note}" for note in entry.get("notes", [])]
        lines.append("")
    lines.append(f"DRC figures: drc_violations {figure(report, 'drc_violations')}, "
                 f"drc_stock_markers {figure(report, 'drc_stock_markers')}")
    return lines


def withdrawn(log):
    text = read_text(log)
    verdict = [line for line in text.splitlines() if re.match(r"withdrawn: (pass|FAIL)\b", line)]
    views = [line for line in text.splitlines() if re.match(r"withdrawn: .+: \d+ files, \d+ findings$", line)]
    need(verdict, f"{log} has no closing line of scripts/check_withdrawn.sh")
    need(views, f"{log} has no line for each view (an older scripts/check_withdrawn.sh?)")
    lines = [f"Withdrawn SRAM on every view ({log}, as written)", ""]
    lines += ["  " + line for line in text.rstrip().splitlines()]
    return lines


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], cwd=ROOT, capture_output=True, text=True,
                              check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise Unreadable(f"the commit of {ROOT} can't be read: {error}")
    return head + (" with uncommitted changes" if changes else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", nargs="?", default="build/signoff/rfc", help="folder of a sign-off run")
    parser.add_argument("build", nargs="?", default="build/rfc", help="the flow's build folder")
    parser.add_argument("--withdrawn", help="log of make check-withdrawn (default BUILD/reports/withdrawn.txt)")
    parser.add_argument("--config", default="signoff/rfc.toml", help="sign-off configuration with the port budgets")
    parser.add_argument("--run", help="name of the sign-off run, as runs/runs.csv lists it")
    parser.add_argument("--out", default="runs/handoff-excerpts.txt", help="file to write, - for standard output")
    arguments = parser.parse_args()

    signoff = pathlib.Path(arguments.signoff)
    build = pathlib.Path(arguments.build)
    config = pathlib.Path(arguments.config)
    config = config if config.is_absolute() else ROOT / config
    log = pathlib.Path(arguments.withdrawn) if arguments.withdrawn else build / "reports" / "withdrawn.txt"
    try:
        try:
            report = json.loads(read_text(signoff / "report.json"))
        except json.JSONDecodeError as error:
            raise Unreadable(f"{signoff / 'report.json'} can't be read: {error}")
        found = sessions(signoff)
        run = f" ({arguments.run})" if arguments.run else ""
        lines = [f"# generated by scripts/handoff_reports.py from the sign-off run {signoff}{run} and the build "
                 f"{build}, at commit {commit()}",
                 f"signoff {report.get('version')}, verdict {report.get('verdict')}; "
                 f"not run: {', '.join(report.get('not_run', [])) or 'none'}", ""]
        sections = [
            timing_summary(report, found),
            worst_paths(signoff, found),
            port_budgets(found, config),
            clocks(report, build),
            power(report),
            drop(report, signoff),
            decks(report),
            withdrawn(log),
        ]
    except Unreadable as error:
        print(f"handoff_reports: {error}", file=sys.stderr)
        return 1
    for section in sections:
        lines += ["== " + section[0]] + section[1:] + [""]
    text = "\n".join(lines).rstrip() + "\n"
    if arguments.out == "-":
        sys.stdout.write(text)
    else:
        pathlib.Path(arguments.out).write_text(text)
        print(f"handoff_reports: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
