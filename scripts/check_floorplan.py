"""Floorplan and scan targets, held against the floorplan and placed databases of rfc."""

import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# targets
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 1.0
DIE_ASPECT_RATIO = 2.0
DIE_ASPECT_TOLERANCE = 0.005
CHANNEL_UM = (12.0, 20.0)
SOLVE_DENSITY_SLACK_PCT = 10.0
SCAN_CHAINS = 16
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_PIN_LAYER = "M9"
SUPPLY_ONLY_LAYERS = ("M8", "M9")
MACRO_ROW = [
    # west to east: instance, orientation (MY has its pins on the east edge)
    ("u_pair_mem", "MY"),
    ("u_history_lo", "MY"),
    ("u_history_hi", "R0"),
    ("u_colsum_lo", "MY"),
    ("u_colsum_hi", "R0"),
    ("u_colsum_ext", "MY"),
    ("u_upsample_mem", "MY"),
    ("u_coef_mem", "R0"),
]
FACING_PAIRS = [("u_history_lo", "u_history_hi"), ("u_colsum_lo", "u_colsum_hi"), ("u_upsample_mem", "u_coef_mem")]
WEST_PORTS = re.compile(r"^(h\w+|core_clk|fabric_clk|core_rst_n|fabric_rst_n|scan_en|test_mode|scan_in|scan_out)(\[\d+\])?$")
SETTINGS = ("CORE_UTILIZATION", "DIE_ASPECT_RATIO", "MACRO_HALO", "SOLVE_DENSITY", "NORTH_PIN_LIST",
            "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "SCAN_CHAINS", "SCAN_ENABLE_PORT")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def note(self, name, detail):
        print(f"note {name}: {detail}")


def flow_settings():
    defaults = {}
    with open(os.path.join(ROOT, "flow", "physical.mk")) as handle:
        for line in handle:
            match = re.match(r"export (\w+) [?:]= (.*)$", line.strip())
            if match:
                defaults[match.group(1)] = match.group(2).strip()
    settings = {}
    for key in SETTINGS:
        value = os.environ.get(key, defaults.get(key))
        if value is None:
            sys.exit(f"check_floorplan: no setting {key} in the environment or flow/physical.mk")
        relative = re.match(r"^\$\(abspath (.*)\)$", value)
        settings[key] = os.path.join(ROOT, relative.group(1)) if relative else value
    return settings


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if block is None:
        sys.exit(f"check_floorplan: {path} holds no block")
    return db, block


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def expand(name):
    match = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
    if not match:
        return [name]
    stem, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{stem}[{bit}]" for bit in range(first, last + step, step)]


def north_order(path):
    order = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"check_floorplan: {path} line {number} is not a pin and a port")
            order += expand(fields[1])
    if not order:
        sys.exit(f"check_floorplan: {path} lists no pins")
    return order


def find_macros(block):
    macros = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for name, _ in MACRO_ROW:
            if re.search(rf"(^|[./]){name}[./]u_macro$", inst.getName()):
                macros.setdefault(name, []).append(inst)
    return macros


def macro_area(block):
    return sum(um(block, i.getMaster().getWidth()) * um(block, i.getMaster().getHeight())
               for i in block.getInsts() if i.getMaster().isBlock())


def cell_area(block, taps):
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or (master.getType() == "CORE_WELLTAP") != taps:
            continue
        total += um(block, master.getWidth()) * um(block, master.getHeight())
    return total


def check_outline(report, block, settings):
    core = block.getCoreArea()
    width, height = um(block, core.dx()), um(block, core.dy())
    area = width * height
    used = cell_area(block, taps=False) + macro_area(block)
    utilization = 100.0 * used / area
    taps = 100.0 * cell_area(block, taps=True) / area
    report.check("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                 f"{utilization:.2f}% of the {width:.2f} x {height:.2f} um core at the floorplan "
                 f"(cells and macros; taps add {taps:.2f}%), target {UTILIZATION_PCT}%")
    report.check("utilization setting", float(settings["CORE_UTILIZATION"]) == UTILIZATION_PCT,
                 f"CORE_UTILIZATION = {settings['CORE_UTILIZATION']}")
    die = block.getDieArea()
    die_width, die_height = um(block, die.dx()), um(block, die.dy())
    report.check("die aspect ratio", abs(die_width / die_height - DIE_ASPECT_RATIO) <= DIE_ASPECT_TOLERANCE,
                 f"{die_width / die_height:.4f} width over height of the {die_width:.2f} x {die_height:.2f} um die, "
                 f"target {DIE_ASPECT_RATIO} +/- {DIE_ASPECT_TOLERANCE}")
    report.check("aspect setting", float(settings["DIE_ASPECT_RATIO"]) == DIE_ASPECT_RATIO,
                 f"DIE_ASPECT_RATIO = {settings['DIE_ASPECT_RATIO']}")
    report.note("core aspect ratio", f"{width / height:.4f} width over height (the die is 2:1, the margin is even)")


def check_macros(report, block, settings, floorplan):
    macros = find_macros(block)
    found = {name: len(macros.get(name, [])) for name, _ in MACRO_ROW}
    total = sum(1 for i in block.getInsts() if i.getMaster().isBlock())
    report.check("macros found", all(count == 1 for count in found.values()) and total == len(MACRO_ROW),
                 f"{total} macros, one expected for each of {', '.join(found)}")
    if not all(count == 1 for count in found.values()):
        return
    insts = {name: macros[name][0] for name, _ in MACRO_ROW}
    core = block.getCoreArea()
    grid = block.getDb().getTech().getManufacturingGrid()

    by_x = sorted(insts, key=lambda name: insts[name].getBBox().xMin())
    report.check("macro order", by_x == [name for name, _ in MACRO_ROW], "west to east: " + ", ".join(by_x))
    wrong = [f"{name} {insts[name].getOrient()}" for name, orient in MACRO_ROW if insts[name].getOrient() != orient]
    report.check("macro orientation", not wrong, "as planned" if not wrong else "; ".join(wrong))
    loose = [name for name in insts if insts[name].getBBox().yMin() != core.yMin()]
    report.check("macros on the south edge", not loose, "flush with the core" if not loose else ", ".join(loose))
    off = [name for name in insts
           if insts[name].getBBox().xMin() % grid or insts[name].getBBox().yMin() % grid
           or insts[name].getPlacementStatus() not in ("FIRM", "LOCKED")]
    report.check("macros fixed on grid", not off, "all" if not off else ", ".join(off))

    for west, east in FACING_PAIRS:
        gap = um(block, insts[east].getBBox().xMin() - insts[west].getBBox().xMax())
        facing = insts[west].getOrient() == "MY" and insts[east].getOrient() == "R0"
        report.check(f"channel {west}/{east}", facing and CHANNEL_UM[0] <= gap <= CHANNEL_UM[1],
                     f"{gap:.2f} um, pins {'facing' if facing else 'not facing'} each other")

    # keep-outs: no row within a halo of a macro
    halo = int(float(settings["MACRO_HALO"]) * block.getDbUnitsPerMicron())
    crowded = []
    for row in block.getRows():
        box = row.getBBox()
        for name, inst in insts.items():
            mbox = inst.getBBox()
            if (box.xMin() < mbox.xMax() + halo and mbox.xMin() - halo < box.xMax()
                    and box.yMin() < mbox.yMax() + halo and mbox.yMin() < box.yMax()):
                crowded.append(f"{row.getName()} at {name}")
    report.check("macro halos", not crowded, f"no row within {um(block, halo):.2f} um of a macro"
                 if not crowded else f"{len(crowded)} rows, first {crowded[0]}")

    # the solve region: its density limit at the floorplan, the density reached after placement
    solve_lx = insts["u_colsum_ext"].getBBox().xMax()
    solve_ux = insts["u_upsample_mem"].getBBox().xMin()
    if floorplan:
        limits = [b for b in block.getBlockages() if b.getMaxDensity() > 0
                  and solve_lx <= b.getBBox().xMin() and b.getBBox().xMax() <= solve_ux]
        report.check("solve region density limit",
                     len(limits) == 1 and limits[0].getMaxDensity() == float(settings["SOLVE_DENSITY"]),
                     f"{len(limits)} limit(s) between u_colsum_ext and u_upsample_mem at "
                     f"{', '.join(f'{b.getMaxDensity():g}%' for b in limits) or 'none'}, "
                     f"setting {settings['SOLVE_DENSITY']}%")
    else:
        top = max(i.getBBox().yMax() for i in insts.values())
        used = 0
        for inst in block.getInsts():
            box = inst.getBBox()
            width = min(box.xMax(), solve_ux) - max(box.xMin(), solve_lx)
            height = min(box.yMax(), top) - max(box.yMin(), core.yMin())
            # filler cells of the final layout fill every gap and count for no logic
            filler = inst.getMaster().getName().startswith("FILLER")
            if not inst.getMaster().isBlock() and not filler and width > 0 and height > 0:
                used += width * height
        density = 100.0 * used / ((solve_ux - solve_lx) * (top - core.yMin()))
        limit = float(settings["SOLVE_DENSITY"])
        report.check("solve region density", density <= limit + SOLVE_DENSITY_SLACK_PCT,
                     f"{density:.1f}% of the region below the macro tops, limit {limit:g}% "
                     f"(+{SOLVE_DENSITY_SLACK_PCT:g} for repair)")
    hard = [b for b in block.getBlockages() if b.getMaxDensity() == 0 and not b.isSoft()]
    backs = [("u_history_hi", "u_colsum_lo"), ("u_colsum_hi", "u_colsum_ext")]
    covered = []
    for west, east in backs:
        lx, ux = insts[west].getBBox().xMax(), insts[east].getBBox().xMin()
        covered.append(any(b.getBBox().xMin() <= lx and ux <= b.getBBox().xMax() for b in hard))
    report.check("back-to-back gaps blocked", all(covered),
                 ", ".join(f"{w}/{e} {'blocked' if c else 'open'}" for (w, e), c in zip(backs, covered)))


def check_placed_keepouts(report, block, settings):
    halo = int(float(settings["MACRO_HALO"]) * block.getDbUnitsPerMicron())
    macros = [i.getBBox() for i in block.getInsts() if i.getMaster().isBlock()]
    near = []
    unplaced = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        box = inst.getBBox()
        for mbox in macros:
            if (box.xMin() < mbox.xMax() + halo and mbox.xMin() - halo < box.xMax()
                    and box.yMin() < mbox.yMax() + halo and mbox.yMin() - halo < box.yMax()):
                near.append(inst.getName())
                break
    report.check("cells placed", unplaced == 0, f"{unplaced} unplaced")
    report.check("cells clear of macro halos", not near,
                 "none inside a halo" if not near else f"{len(near)} inside, first {near[0]}")


def pin_box(bterm):
    pins = bterm.getBPins()
    if not pins or not pins[0].getBoxes():
        return None
    return pins[0].getBoxes()[0]


def check_pins(report, block, settings):
    die = block.getDieArea()
    order = north_order(settings["NORTH_PIN_LIST"])
    north, west, wrong_side, wrong_layer, supply = [], [], [], [], []
    for bterm in block.getBTerms():
        name = bterm.getName()
        box = pin_box(bterm)
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {b.getTechLayer().getName() for p in bterm.getBPins() for b in p.getBoxes()}
            supply.append((name, layers))
            continue
        if box is None:
            wrong_side.append(f"{name} unplaced")
            continue
        layer = box.getTechLayer().getName()
        if layer not in SIGNAL_LAYERS:
            wrong_layer.append(f"{name} on {layer}")
        if name in order:
            if box.yMax() == die.yMax():
                north.append((box.xMin(), name))
            else:
                wrong_side.append(f"{name} off the north edge")
        elif WEST_PORTS.match(name):
            if box.xMin() == die.xMin():
                west.append(name)
            else:
                wrong_side.append(f"{name} off the west edge")
        else:
            wrong_side.append(f"{name} has no planned edge")
    report.check("pin sides", not wrong_side, f"{len(north)} north, {len(west)} west"
                 if not wrong_side else f"{len(wrong_side)} wrong, first {wrong_side[0]}")
    placed_order = [name for _, name in sorted(north)]
    if placed_order == order:
        detail = f"{len(order)} pins in the line buffer's order"
    else:
        first = next((i for i, (a, b) in enumerate(zip(placed_order, order)) if a != b), min(len(order), len(placed_order)))
        detail = f"position {first} holds {placed_order[first:first + 2]}, the list has {order[first:first + 2]}"
    report.check("north pin order", placed_order == order, detail)
    report.check("signal pin layers", not wrong_layer, "M1 to M7" if not wrong_layer else ", ".join(wrong_layer[:4]))
    bad_supply = [f"{n} on {sorted(l)}" for n, l in supply if l != {SUPPLY_PIN_LAYER}]
    report.check("supply pins", len(supply) == 2 and not bad_supply,
                 f"{', '.join(n for n, _ in supply)} on {SUPPLY_PIN_LAYER}" if not bad_supply
                 else ", ".join(bad_supply))


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return layers
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT):
            layers.add(decoder.getLayer().getName())


def check_layers(report, block, settings):
    tech = block.getDb().getTech()
    low = settings["MIN_ROUTING_LAYER"]
    high = settings["MAX_ROUTING_LAYER"]
    report.check("routing layer settings", low in SIGNAL_LAYERS and high in SIGNAL_LAYERS,
                 f"signals on {low} to {high}, allowed {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    stored = (block.getMinRoutingLayer(), block.getMaxRoutingLayer())
    wanted = (tech.findLayer(low).getRoutingLevel(), tech.findLayer(high).getRoutingLevel())
    report.check("routing layers in the database", stored == wanted, f"levels {stored[0]} to {stored[1]}")
    intruders = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() in SUPPLY_ONLY_LAYERS:
                    intruders.add(net.getName())
        if net.getWire() is not None and wire_layers(net.getWire()) & set(SUPPLY_ONLY_LAYERS):
            intruders.add(net.getName())
    report.check("M8 and M9 carry supplies only", not intruders,
                 "no signal shapes" if not intruders else ", ".join(sorted(intruders)[:4]))


def next_scan_flop(net):
    """The scan flop whose SI a net reaches, directly or through buffers, inverters and lockup latches.

    A flop's QN can feed its own logic and the next SI at once, each behind hold buffers of its own, so every
    branch is searched, nearest first."""
    frontier = [net]
    seen = set()
    while frontier:
        following = []
        for current in frontier:
            if current.getName() in seen:
                continue
            seen.add(current.getName())
            for iterm in current.getITerms():
                pin = iterm.getMTerm().getName()
                master = iterm.getInst().getMaster().getName()
                if pin == "SI" and master.startswith("SDF"):
                    return iterm.getInst()
                if iterm.isInputSignal() and re.match(r"^(BUF|INV|HB|DLL|DHL)", master):
                    following += [t.getNet() for t in iterm.getInst().getITerms()
                                  if t.isOutputSignal() and t.getNet() is not None]
        frontier = following
    return None


def follow_chain(net):
    """Scan flops in order from a net, through buffers, inverters and lockup latches."""
    flops = []
    seen = set()
    while net is not None:
        flop = next_scan_flop(net)
        if flop is None or flop.getName() in seen:
            break
        seen.add(flop.getName())
        flops.append(flop.getName())
        net = flop.findITerm("QN").getNet()
    return flops


def check_scan(report, block, settings):
    report.check("scan chain setting", int(settings["SCAN_CHAINS"]) == SCAN_CHAINS,
                 f"SCAN_CHAINS = {settings['SCAN_CHAINS']}, target {SCAN_CHAINS}")
    plain, scan = [], []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDF"):
            scan.append(inst)
        elif master.startswith("DFF") and not master.startswith("DFFASR"):
            plain.append(inst.getName())
    report.check("scan flops", not plain and scan,
                 f"{len(scan)} scan flops, {len(plain)} plain ones" + (f", first {plain[0]}" if plain else ""))
    enable_term = block.findBTerm(settings["SCAN_ENABLE_PORT"])
    if enable_term is None or enable_term.getNet() is None:
        report.check("scan enable", False, f"no net on port {settings['SCAN_ENABLE_PORT']}")
        return
    # the enable's nets: the port's net and every net behind its port buffer and repair buffers
    enable_nets = set()
    pending = [enable_term.getNet()]
    while pending:
        net = pending.pop()
        if net.getName() in enable_nets:
            continue
        enable_nets.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isInputSignal() and re.match(r"^(BUF|HB)", iterm.getInst().getMaster().getName()):
                pending += [t.getNet() for t in iterm.getInst().getITerms()
                            if t.isOutputSignal() and t.getNet() is not None]
    loose = [i.getName() for i in scan if i.findITerm("SE").getNet() is None or i.findITerm("SI").getNet() is None]
    report.check("scan pins connected", not loose, "SE and SI of every scan flop" if not loose
                 else f"{len(loose)} open, first {loose[0]}")
    stitched = [i for i in scan if i.findITerm("SI").getNet() is not None
                and i.findITerm("SI").getNet().getName() not in enable_nets]
    if not stitched:
        report.note("scan chains", "not stitched yet: every SI follows the scan enable")
        return
    chains = []
    for bterm in block.getBTerms():
        if re.match(r"^scan_in\[\d+\]$", bterm.getName()) and bterm.getNet() is not None:
            flops = follow_chain(bterm.getNet())
            if flops:
                chains.append(flops)
    on_chain = sum(len(c) for c in chains)
    report.check("scan chains", len(chains) == SCAN_CHAINS and on_chain == len(scan),
                 f"{len(chains)} chains of {', '.join(str(len(c)) for c in chains)} flops, "
                 f"{on_chain} of {len(scan)} scan flops on a chain, target {SCAN_CHAINS} chains")


def main():
    # Settings come from the environment, as make exports them, or else from flow/physical.mk.
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -exit scripts/check_floorplan.py FLOORPLAN.odb PLACED.odb")
    settings = flow_settings()
    report = Report()

    _, floorplan = load(sys.argv[1])
    print(f"== floorplan {sys.argv[1]}")
    check_outline(report, floorplan, settings)
    check_macros(report, floorplan, settings, floorplan=True)
    check_pins(report, floorplan, settings)

    _, placed = load(sys.argv[2])
    print(f"== placement {sys.argv[2]}")
    check_macros(report, placed, settings, floorplan=False)
    check_placed_keepouts(report, placed, settings)
    check_pins(report, placed, settings)
    check_layers(report, placed, settings)
    check_scan(report, placed, settings)

    print(f"check_floorplan: {'FAIL' if report.failures else 'PASS'} ({report.failures} failed)")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
