"""Cell count and area growth of rfc from the synthesized netlist to the final layout, by class and stage."""

import os
import re
import sys
from collections import Counter

import odb

# stage databases in flow order
STAGES = ["2_1_floorplan", "2_floorplan", "3_1_scan", "3_2_global", "3_3_resized", "3_place", "3_4_scan",
          "4_1_tree", "4_2_func", "4_cts", "5_1_grt", "5_route", "5_3_eco", "6_final"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER)")
CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL)$")
NETLIST_CELL = re.compile(r"^\s+([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\($")

# Each change between two stages is an added, removed or changed (new master) instance. It takes the class of the
# first rule that matches its stage, event, name and master (the new one, or the removed one); any change that no
# rule matches stops the script.
RULES = [
    ("2_floorplan", "add", r"TAP_TAPCELL_ROW_", r"TAPCELL", "taps", "tap cells (tapcell)"),
    ("2_floorplan", "add", r"PHY_EDGE_ROW_", r"TAPCELL", "taps", "end caps, tap master (tapcell)"),
    ("3_1_scan", "change", r"", r"SDF[HL]x", "scan swap", "flops to scan twins (swap_to_scan)"),
    ("3_2_global", "add", r"place\d+$", r"BUF", "placement rebuffer", "buffers (global_placement)"),
    ("3_2_global", "remove", r"", r"BUF", "placement rebuffer", "synthesis buffers removed (global_placement)"),
    ("3_2_global", "change", r"", r"", "placement rebuffer", "{kind} (global_placement)"),
    ("3_3_resized", "add", r"port_buffer_\d+$", r"BUF", "port buffers", "port buffers (buffer_block_ports)"),
    ("3_3_resized", "add", r"", r"TIE", "ties", "tie cells (repair_tie_fanout)"),
    ("3_3_resized", "remove", r"", r"TIE", "ties", "synthesis ties replaced (repair_tie_fanout)"),
    ("3_3_resized", "add", r"(load_slew|wire)\d+$", r"BUF", "setup repair", "buffers (repair_design)"),
    ("3_3_resized", "change", r"", r"", "setup repair", "{kind} (repair_design)"),
    ("3_place", "add", r"((rebuffer|clone)\d+|split\d*)$", r"", "setup repair", "buffers, clones, load splits (repair_timing)"),
    ("3_place", "remove", r"", r"BUF", "setup repair", "buffers removed (repair_timing)"),
    ("3_place", "change", r"", r"", "setup repair", "{kind} (repair_timing)"),
    ("3_4_scan", "add", r"scan_in_buffer_\d+$", r"BUF", "scan swap", "scan_in buffers (scan stitch)"),
    ("3_4_scan", "remove", r"", r"TIE", "ties", "scan_out ties taken off (scan stitch)"),
    ("3_4_scan", "add", r"(load_slew|wire)\d+$", r"BUF", "scan enable tree", "buffers (repair_design)"),
    ("3_4_scan", "change", r"", r"", "setup repair", "{kind} (repair_design, scan stitch)"),
    ("4_1_tree", "add", r"clkbuf_", r"BUF", "clock tree", "tree buffers clkbuf_* (clock_tree_synthesis)"),
    ("4_1_tree", "add", r"clkload\d+$", r"", "clock tree", "dummy loads clkload* (clock_tree_synthesis)"),
    ("4_1_tree", "add", r"delaybuf_", r"BUF", "clock tree", "delay buffers delaybuf_* (clock_tree_synthesis)"),
    ("4_1_tree", "add", r"wire\d+$", r"BUF", "clock tree", "clock net buffers wire* (-repair_clock_nets)"),
    ("4_1_tree", "add", r"clock_trim_\d+$", r"BUF", "clock tree", "trims ahead of early clock gates"),
    ("4_2_func", "add", r".*_clock_buffer$", r"BUF", "clock tree", "SRAM clock taps"),
    ("4_2_func", "add", r"(load_slew|wire)\d+$", r"BUF", "scan links", "buffers on the chains in clock order (repair_design)"),
    ("4_2_func", "add", r"hold\d+$", r"BUF", "hold buffers", "functional hold after the tree (repair_timing)"),
    ("4_2_func", "add", r"((rebuffer|clone)\d+|split\d*)$", r"", "setup repair", "buffers, clones after the tree (repair_timing)"),
    ("4_2_func", "change", r"", r"", "setup repair", "{kind} after the tree (repair_timing)"),
    ("4_cts", "add", r"hold\d+$", r"BUF", "hold buffers", "shift-mode hold (repair_timing)"),
    ("5_1_grt", "add", r"hold\d+$", r"BUF", "hold buffers", "hold on global routes (repair_timing)"),
    ("5_1_grt", "add", r"((rebuffer|clone)\d+|split\d*)$", r"", "setup repair", "buffers on global routes (repair_timing)"),
    ("5_1_grt", "add", r"(load_slew|wire)\d+$", r"BUF", "setup repair", "slew buffers on global routes (repair_design)"),
    ("5_1_grt", "change", r"", r"", "setup repair", "{kind} on global routes (repair_design or _timing)"),
    ("5_3_eco", "change", r"", r"_ASAP7_75t_SL$", "ECO", "threshold swaps to SLVT (eco_swaps.txt)"),
    ("5_3_eco", "change", r"", r"_ASAP7_75t_(L|R)$", "ECO", "threshold swaps to slower flavours for hold (eco_swaps.txt)"),
    ("6_final", "add", r"FILLER_", r"FILLER", "fill", "fillers (filler_placement)"),
]
CLASSES = ["scan swap", "placement rebuffer", "port buffers", "ties", "setup repair", "scan enable tree",
           "clock tree", "scan links", "hold buffers", "ECO"]
APART = ["taps", "fill"]
DBU_PER_UM = None

NOTES = """\
How the classes are told apart:
- Ties are known by their master (TIE*), since repair_tie_fanout names each after its load.
- hold* is one name at three stages; the stage tells functional, shift-mode and global-route hold apart.
- wire* is repair_design's long-wire name at the scan stitch, after the tree (the chains stitched again in clock
  order, flow/scan_order.tcl) and at global route, and the clock tree's at 4_1_tree
  (clock_tree_synthesis -repair_clock_nets); it is split by stage.
- The buffers that repair_design adds at the scan stitch are split by connection: a buffer whose input traces back
  through buffers to the scan_en port belongs to the scan enable tree, the others count as setup repair.
- A master change counts with the repair of the stage that made it, whatever added the cell. At 5_1_grt,
  repair_design and repair_timing -setup resize cells under no name, so their changes are not split. At 4_2_func
  they are all setup repair, because repair_timing -hold only inserts buffers.
- The timing-driven global placement keeps the changes of its own repair_design (place* buffers, synthesis
  buffers removed); that is listed as placement rebuffer, apart from the flow's own repair_design and repair_timing.
- Taps and fill are counted apart from logic, since the final netlist leaves TAPCELL* and FILLER* out."""


def fail(message):
    sys.exit(f"area_breakdown: {message}")


def load(folder, stage):
    global DBU_PER_UM
    path = os.path.join(folder, stage + ".odb")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} holds no block")
    block = db.getChip().getBlock()
    if DBU_PER_UM is None:
        DBU_PER_UM = block.getDbUnitsPerMicron()
    elif block.getDbUnitsPerMicron() != DBU_PER_UM:
        fail(f"{path} has {block.getDbUnitsPerMicron()} units per micron, the earlier stages {DBU_PER_UM}")
    return db, block


def cells(block):
    """name: (master, area in dbu^2, is a macro)"""
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        found[inst.getName()] = (master.getName(), master.getWidth() * master.getHeight(), master.isBlock())
    return found


# root input port of a buffer, through buffers
def root_port(block, name):
    inst = block.findInst(name)
    while True:
        pin = inst.findITerm("A")
        net = pin.getNet() if pin else None
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        if not inst.getMaster().getName().startswith("BUF"):
            return None


def kind(old, new):
    old_match, new_match = CELL.match(old), CELL.match(new)
    if old_match and new_match and old_match.group(1) == new_match.group(1):
        return "threshold swaps"
    return "resizes"


def scan_twin(old, new):
    match = re.match(r"^DFF([HL])QN(x\w+?)_(ASAP7_75t_\w+)$", old)
    return match is not None and new == f"SDF{match.group(1)}{match.group(2)}_{match.group(3)}"


def eco_swaps(folder):
    path = os.path.join(folder, "reports", "eco_swaps.txt")
    if not os.path.isfile(path):
        fail(f"no swap list {path}")
    swaps = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) < 4:
                fail(f"unread line in {path}: {line.rstrip()}")
            swaps[fields[1]] = (fields[2], fields[3])
    return swaps


def netlist_masters(folder):
    path = os.path.join(folder, "1_synth.v")
    if not os.path.isfile(path):
        fail(f"no synthesized netlist {path}")
    masters = Counter()
    with open(path) as handle:
        for line in handle:
            match = NETLIST_CELL.match(line)
            if match and match.group(1) != "module":
                masters[match.group(1)] += 1
    return masters


def classify(stage, event, name, master):
    for rule_stage, rule_event, name_pattern, master_pattern, label, what in RULES:
        if rule_stage == stage and rule_event == event and re.match(name_pattern, name) \
                and re.search(master_pattern, master):
            return label, what
    return None


def main():
    if len(sys.argv) != 2:
        fail("usage: openroad -no_init -no_splash -exit -python scripts/area_breakdown.py BUILD_FOLDER")
    folder = sys.argv[1]
    for stage in STAGES:
        if not os.path.isfile(os.path.join(folder, stage + ".odb")):
            fail(f"no database {os.path.join(folder, stage + '.odb')}")
    swaps = eco_swaps(folder)

    # synthesized netlist
    db, block = load(folder, STAGES[0])
    previous = cells(block)
    odb.dbDatabase.destroy(db)
    synthesized = Counter(master for master, _, _ in previous.values())
    if synthesized != netlist_masters(folder):
        fail(f"{STAGES[0]}.odb does not hold the cells of 1_synth.v")
    if any(PHYSICAL.match(master) for master, _, _ in previous.values()):
        fail(f"{STAGES[0]}.odb holds taps or fill already")
    base_count = sum(1 for _, _, macro in previous.values() if not macro)
    base_area = sum(area for _, area, macro in previous.values() if not macro)

    # stage by stage, one database loaded at a time
    # rows: (class, stage, what) -> [added, removed, changed, area]
    rows = {}
    unclassified = []
    hold_added = {}
    for stage in STAGES[1:]:
        db, block = load(folder, stage)
        current = cells(block)
        events = []
        for name, (master, area, macro) in current.items():
            if name not in previous:
                events.append(("add", name, master, "", area))
            elif previous[name][0] != master:
                events.append(("change", name, master, previous[name][0], area - previous[name][1]))
        for name, (master, area, macro) in previous.items():
            if name not in current:
                events.append(("remove", name, master, "", -area))

        for event, name, master, old, area in events:
            found = classify(stage, event, name, master)
            if found is None:
                unclassified.append(f"{stage} {event} {name} {old} {master}".replace("  ", " "))
                continue
            label, what = found
            if label == "scan swap" and event == "change" and not scan_twin(old, master):
                unclassified.append(f"{stage} change {name} {old} {master}: not its scan twin")
                continue
            if label == "ECO" and swaps.pop(name, None) != (old, master):
                unclassified.append(f"{stage} change {name} {old} {master}: not in eco_swaps.txt")
                continue
            if label == "scan enable tree" and root_port(block, name) != "scan_en":
                label = "setup repair"
                what = "buffers on other nets (repair_design, scan stitch)"
            if label == "hold buffers" and event == "add":
                hold_added[name] = stage
            what = what.format(kind=kind(old, master) if event == "change" else "")
            row = rows.setdefault((label, stage, what), [0, 0, 0, 0])
            row[{"add": 0, "remove": 1, "change": 2}[event]] += 1
            row[3] += area
        odb.dbDatabase.destroy(db)
        previous = current

    if unclassified:
        for line in unclassified[:20]:
            print(f"unclassified: {line}")
        fail(f"{len(unclassified)} changes fall in no class")
    if swaps:
        fail(f"{len(swaps)} swaps of eco_swaps.txt are not in 5_3_eco.odb, for example {next(iter(swaps))}")

    final_count = sum(1 for master, _, macro in previous.values() if not macro and not PHYSICAL.match(master))
    final_area = sum(area for master, area, macro in previous.values() if not macro and not PHYSICAL.match(master))
    placed_count = sum(1 for _, _, macro in previous.values() if not macro)
    placed_area = sum(area for _, area, macro in previous.values() if not macro)
    print_table(folder, rows, base_count, base_area, final_count, final_area, placed_count, placed_area)

    # hold buffers still in the final netlist, by the stage that added them, for scripts/check_hold_budget.py
    kept = Counter(stage for name, stage in hold_added.items() if name in previous)
    print()
    print(f"Hold buffers in the final netlist: {sum(kept.values())} "
          f"(4_2_func {kept['4_2_func']}, 4_cts {kept['4_cts']}, 5_1_grt {kept['5_1_grt']})")
    print(f"Final logic area: {um2(final_area, False)} um2")


def um2(area, sign=True):
    value = area / DBU_PER_UM ** 2
    return f"{value:+,.3f}" if sign else f"{value:,.3f}"


# all the digits of an area, for the sums that must agree exactly
def exact(area):
    unit = DBU_PER_UM ** 2
    sign = "-" if area < 0 else ""
    return f"{sign}{abs(area) // unit:,}.{abs(area) % unit:0{len(str(unit)) - 1}d}"


def print_table(folder, rows, base_count, base_area, final_count, final_area, placed_count, placed_area):
    print(f"Area and cell growth of rfc in {folder}")
    print("Areas are LEF outlines in um2 (master width x height). Macros are left out.")
    print()
    print(f"Synthesized logic (2_1_floorplan.odb, the same masters as 1_synth.v): "
          f"{base_count:,} cells, {um2(base_area, False)} um2")
    print()
    print("Added and Removed count cells; Changed counts master changes (resizes, threshold swaps) of cells")
    print("already there, whose area change is in the row.")
    header = f"{'Class':<19}{'Stage':<13}{'Change':<62}{'Added':>8}{'Removed':>9}{'Changed':>9}{'Area um2':>12}"
    print(header)
    print("-" * len(header))
    order = {stage: index for index, stage in enumerate(STAGES)}
    totals = {}
    for label in CLASSES + APART:
        for (row_label, stage, what), (added, removed, changed, area) in sorted(
                rows.items(), key=lambda item: (order[item[0][1]], item[0][2])):
            if row_label != label:
                continue
            print(f"{label:<19}{stage:<13}{what:<62}{added:>8,}{removed:>9,}{changed:>9,}{um2(area):>12}")
            total = totals.setdefault(label, [0, 0, 0])
            total[0] += added - removed
            total[1] += changed
            total[2] += area
    print()

    header = f"{'Class':<19}{'Cells':>9}{'Changed':>9}{'Area um2':>12}"
    print("Logic, by class")
    print(header)
    print("-" * len(header))
    count_sum = 0
    area_sum = 0
    for label in CLASSES:
        cells_added, changed, area = totals.get(label, [0, 0, 0])
        print(f"{label:<19}{cells_added:>+9,}{changed:>9,}{um2(area):>12}")
        count_sum += cells_added
        area_sum += area
    print("-" * len(header))
    print(f"{'total':<19}{count_sum:>+9,}{'':>9}{um2(area_sum):>12}")
    print()

    print(f"Final logic (6_final.odb, taps and fill aside): {final_count:,} cells, {exact(final_area)} um2")
    print(f"Synthesized plus classes: {base_count:,} {count_sum:+,} = {base_count + count_sum:,} cells, "
          f"{exact(base_area)} + {exact(area_sum)} = {exact(base_area + area_sum)} um2")
    if base_count + count_sum != final_count or base_area + area_sum != final_area:
        fail("the classes do not add up to the final logic")
    print("The classes add up exactly to the final logic.")
    print()

    print("Apart from logic (not in the final netlist)")
    apart_count = 0
    apart_area = 0
    for label in APART:
        cells_added, _, area = totals.get(label, [0, 0, 0])
        print(f"{label:<19}{cells_added:>+9,}{'':>9}{um2(area):>12}")
        apart_count += cells_added
        apart_area += area
    print(f"Final placed standard cells: {placed_count:,} cells, {um2(placed_area, False)} um2 "
          f"(logic {final_count:,} plus {apart_count:,} taps and fillers)")
    if final_count + apart_count != placed_count or final_area + apart_area != placed_area:
        fail("taps and fill do not add up to the placed cells")
    print()
    print(NOTES)


if __name__ == "__main__":
    main()
