"""Floorplan and scan check of a placed or routed database, run with openroad -python."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import odb

ALLOWED_ORIENTS = {"R0", "MX", "MY"}
TOP_SIDES = [
    ("west", re.compile(r"^(s_axis_\w+|in_clk|in_rst_n)(\[\d+\])?$")),
    ("east", re.compile(r"^m_axis_col\d+_\w+(\[\d+\])?$")),
    ("north", re.compile(r"^(m_axis_status_\w+|scan_\w+|core_clk|core_rst_n)(\[\d+\])?$")),
]
SLVT_SHARE = 0.32
UTILIZATION_TOLERANCE = 0.02


class Report:
    def __init__(self):
        self.items = []

    def add(self, check, status, item, message):
        self.items.append({"check": check, "status": status, "item": item, "message": message})
        print(f"{status:4s} {check}: {item}: {message}")

    def passed(self, check, item, message):
        self.add(check, "PASS", item, message)

    def failed(self, check, item, message):
        self.add(check, "FAIL", item, message)

    def note(self, check, item, message):
        self.add(check, "NOTE", item, message)

    @property
    def failures(self):
        return [item for item in self.items if item["status"] == "FAIL"]


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name.replace("\\", ""))


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(\w+): ?(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def area(box, dbu):
    return box.dx() * box.dy() / dbu / dbu


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def is_legalized(block):
    rows = {row.getOrigin()[1]: row.getOrigin()[0] for row in block.getRows()}
    site = next(iter(block.getRows())).getSite().getWidth()
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x, y = inst.getLocation()
        if y not in rows or (x - rows[y]) % site:
            return False
    return True


def is_routed(block):
    return any(net.getWire() is not None for net in block.getNets() if not net.isSpecial())


# Netlist tracing


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_repeater(master_name):
    return re.match(r"^(BUF|HB|INV|CKINV)", master_name) is not None


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif is_repeater(master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def scan_loads(net):
    """SI pins and output ports reached from a net through repeaters."""
    loads, ports = [], []
    pending, seen = [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                ports.append(bterm.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if master.startswith("SDF") and name == "SI":
                loads.append(inst)
            elif is_repeater(master):
                pending.append(inst.findITerm("Y").getNet())
    return loads, ports


# Checks


def check_outline(report, block, plan, dbu):
    die, core = block.getDieArea(), block.getCoreArea()
    for name, box, target in (("die", die, plan["die"]), ("core", core, plan["core"])):
        actual = [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]
        if all(abs(a - t) < 0.0015 for a, t in zip(actual, target)):
            report.passed("outline", name, f"{actual}")
        else:
            report.failed("outline", name, f"{actual}, planned {target}")


def check_utilization(report, level, block, plan, targets, dbu, routed):
    core = area(block.getCoreArea(), dbu)
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += size
        elif not master.getName().startswith(("FILLER", "DECAP")):
            cells += size
    utilization = (cells + macros) / core
    text = (f"{100 * utilization:.1f}% ({cells:.0f} um2 of cells with taps, {macros:.0f} um2 of macros, "
            f"core {core:.0f} um2)")
    if level == "csvp":
        spine = plan["spine"]
        spine_area = (spine[2] - spine[0]) * (spine[3] - spine[1])
        report.note("utilization", "spine", f"top cells over the spine {100 * cells / spine_area:.1f}%, "
                    f"planned {100 * targets['spine_utilization']:.0f}%")
        report.note("utilization", level, text)
        return
    target = targets["utilization"]
    if not routed:
        report.note("utilization", level, text + f"; the bar of {100 * target:.0f}% applies once routed")
    elif abs(utilization - target) <= UTILIZATION_TOLERANCE:
        report.passed("utilization", level, text)
    else:
        report.failed("utilization", level, text + f", target {100 * target:.0f} +- 2 points")


def check_macros(report, block, plan, dbu):
    tech = block.getTech()
    grid = block.findTrackGrid(tech.findLayer("M4"))
    tracks = set(grid.getGridY())
    by_master = defaultdict(list)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            by_master[inst.getMaster().getName()].append(inst)
    for insts in by_master.values():
        insts.sort(key=lambda inst: [int(t) if t.isdigit() else t
                                     for t in re.split(r"(\d+)", inst.getName().replace("\\", ""))])
    planned = Counter()
    for macro in plan["macros"]:
        planned[macro["master"]] += 1
        insts = by_master.get(macro["master"], [])
        if macro["index"] >= len(insts):
            report.failed("macros", f"{macro['master']} {macro['index']}", "missing")
            continue
        inst = insts[macro["index"]]
        name = inst.getName().replace("\\", "")
        x, y = inst.getLocation()
        orient = inst.getOrient()
        where = f"({x / dbu:.3f}, {y / dbu:.3f}) {orient}"
        if orient not in ALLOWED_ORIENTS:
            report.failed("macros", name, f"orientation {orient}: mirrored only, never rotated")
        elif abs(x / dbu - macro["x"]) > 0.0015 or abs(y / dbu - macro["y"]) > 0.0015 \
                or orient != macro["orient"]:
            report.failed("macros", name, f"{where}, planned ({macro['x']}, {macro['y']}) {macro['orient']}")
        elif inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            report.failed("macros", name, f"{where} but {inst.getPlacementStatus()}, not fixed")
        else:
            report.passed("macros", name, where)
        if not macro["master"].startswith("fakeregfile"):
            continue

        # Register-file pins: left edge of the master, on M4, and on an M4 track once placed
        master = inst.getMaster()
        off_edge, off_track = [], []
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                for shape in mpin.getGeometry():
                    if shape.getTechLayer().getName() != "M4" or shape.xMin() != 0:
                        off_edge.append(mterm.getName())
            box = inst.findITerm(mterm.getName()).getBBox()
            if (box.yMin() + box.yMax()) // 2 not in tracks:
                off_track.append(mterm.getName())
        if off_edge:
            report.failed("macros", f"{name} pins", f"not on the left edge on M4: {off_edge[:4]}")
        elif off_track:
            report.failed("macros", f"{name} pins", f"{len(off_track)} off the M4 tracks: {off_track[:4]}")
        else:
            report.passed("macros", f"{name} pins", "left edge, M4, on track")
    for master, insts in by_master.items():
        if len(insts) != planned[master]:
            report.failed("macros", master, f"{len(insts)} instances, {planned[master]} planned")


def check_keepouts(report, block, plan, targets, dbu, legalized, revision):
    blockages = {(b.getBBox().xMin(), b.getBBox().yMin(), b.getBBox().xMax(), b.getBBox().yMax(),
                  "soft" if b.isSoft() else "hard") for b in block.getBlockages()}
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced()]
    for box in plan["keepouts"]:
        *outline, kind = box
        corners = tuple(round(value * dbu) for value in outline)
        target = odb.Rect(*corners)
        inside = [inst.getName() for inst in cells if overlaps(inst.getBBox(), target)]
        # The hard keep-outs beside the write pins are the ECO's space, which
        # its stage releases
        if revision == "eco" and kind == "hard":
            if corners + (kind,) in blockages:
                report.failed("keepouts", f"{box}", "still blocked, where the ECO stage releases it")
            else:
                report.passed("keepouts", f"{box}", f"released to the ECO, {len(inside)} cells inside")
            continue
        if corners + (kind,) not in blockages:
            report.failed("keepouts", f"{box}", f"no {kind} placement blockage there")
            continue
        if kind == "soft":
            report.passed("keepouts", f"{box}", f"soft, {len(inside)} repair cells inside")
        elif inside and not legalized:
            report.note("keepouts", f"{box}", f"{len(inside)} cells inside before legalization")
        elif inside:
            report.failed("keepouts", f"{box}", f"{len(inside)} cells inside, e.g. {inside[0]}")
        else:
            report.passed("keepouts", f"{box}", f"{area(target, dbu):.0f} um2 free")

    halo = round(targets["macro_halo"] * dbu)
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() or not master.getName().startswith("fakeregfile"):
            continue
        box = inst.getBBox()
        ring = odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
        inside = [cell.getName() for cell in cells if overlaps(cell.getBBox(), ring)]
        name = inst.getName().replace("\\", "")
        if inside and not legalized:
            report.note("keepouts", f"{name} halo", f"{len(inside)} cells within it before legalization")
        elif inside:
            report.failed("keepouts", f"{name} halo", f"{len(inside)} cells within {targets['macro_halo']} um")
        else:
            report.passed("keepouts", f"{name} halo", f"{targets['macro_halo']} um clear")


def pin_side(box, die):
    sides = []
    if box.xMin() <= die.xMin():
        sides.append("west")
    if box.xMax() >= die.xMax():
        sides.append("east")
    if box.yMax() >= die.yMax():
        sides.append("north")
    if box.yMin() <= die.yMin():
        sides.append("south")
    return sides


def check_pins(report, level, block, plan, dbu):
    die = block.getDieArea()
    tech = block.getTech()
    planned = {pin["name"]: pin for pin in plan["pins"]}
    wrong, unplaced, off_track, unplanned = [], [], [], []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = list(bterm.getBPins())
        if not pins:
            unplaced.append(name)
            continue
        count += 1
        box = pins[0].getBBox()
        layer = pins[0].getBoxes()[0].getTechLayer()
        sides = pin_side(box, die)
        if level == "csvp":
            side = next((side for side, pattern in TOP_SIDES if pattern.match(name)), None)
        else:
            side = planned[name]["side"] if name in planned else None
        if side is None:
            unplanned.append(name)
            continue
        if side not in sides or (name in planned and layer.getName() != planned[name]["layer"]):
            wrong.append(f"{name} on {'/'.join(sides) or 'no edge'} {layer.getName()}, planned {side}")
        grid = block.findTrackGrid(layer)
        if layer.getDirection() == "HORIZONTAL":
            centre, tracks = (box.yMin() + box.yMax()) // 2, grid.getGridY()
        else:
            centre, tracks = (box.xMin() + box.xMax()) // 2, grid.getGridX()
        if centre not in set(tracks):
            off_track.append(name)
    for names, what in ((unplaced, "not placed"), (unplanned, "no side planned"), (wrong, "on the wrong side"),
                        (off_track, "off track")):
        if names:
            report.failed("pins", what, f"{len(names)}: {', '.join(names[:5])}")
    missing = sorted(set(planned) - {b.getName() for b in block.getBTerms()})
    if missing and level != "csvp":
        report.failed("pins", "planned but absent", f"{len(missing)}: {', '.join(missing[:5])}")
    if not (unplaced or unplanned or wrong or off_track):
        report.passed("pins", level, f"{count} pins on their planned sides and layers, on track")


def check_scan(report, level, block, targets, synchronizers):
    chains = targets["scan_chains"][level]
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    plain = [inst for inst in block.getInsts()
             if re.match(r"^DFF", inst.getMaster().getName())]
    clocks = {inst.getName(): clock_port(inst.findITerm("CLK")) for inst in flops}
    on_chain = {}
    for chain, clock in enumerate(chains):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        if bterm is None or bterm.getNet() is None:
            report.failed("scan", f"chain {chain}", "no scan_in port")
            continue
        net = bterm.getNet()
        order, problem = [], None
        for _ in range(len(flops) + 1):
            loads, ports = scan_loads(net)
            if f"scan_out[{chain}]" in ports:
                if loads:
                    problem = f"branches at scan_out after {len(order)} flops"
                break
            if len(loads) != 1:
                problem = f"{len(loads)} scan inputs after {len(order)} flops"
                break
            flop = loads[0]
            if flop.getName() in on_chain:
                problem = f"{flop.getName()} already on chain {on_chain[flop.getName()]}"
                break
            on_chain[flop.getName()] = chain
            order.append(flop)
            net = flop.findITerm("QN").getNet()
        if problem:
            report.failed("scan", f"chain {chain}", problem)
            continue
        mixed = Counter(clocks[flop.getName()] for flop in order)
        if set(mixed) != {clock}:
            report.failed("scan", f"chain {chain}", f"clocks {dict(mixed)}, planned {clock} alone")
        else:
            report.passed("scan", f"chain {chain}", f"{len(order)} flops on {clock}")

    extra = block.findBTerm(f"scan_in[{len(chains)}]")
    if extra is not None and level != "csvp":
        report.failed("scan", "chains", f"scan_in[{len(chains)}] exists, {len(chains)} chains planned")
    loose = [inst.getName() for inst in flops if inst.getName() not in on_chain]
    if loose:
        report.failed("scan", "scan flops", f"{len(loose)} on no chain, e.g. {loose[0]}")
    else:
        report.passed("scan", "scan flops", f"all {len(flops)} on a chain")

    kept = [inst.getName() for inst in plain
            if not any(inst.getName().replace("\\", "").startswith(path + ".") for path in synchronizers)]
    if kept:
        report.failed("scan", "plain flops", f"{len(kept)} outside the synchronizers, e.g. {kept[0]}")
    else:
        report.passed("scan", "plain flops", f"{len(plain)}, all in synchronizers")


def check_routing(report, level, block, targets, settings):
    low, high = targets["routing_layers"][level]
    tech = block.getTech()
    layers = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    top = settings.get("MAX_ROUTING_LAYER")
    bottom = settings.get("MIN_ROUTING_LAYER")
    if top is None or bottom is None:
        report.failed("routing", "settings", "MIN_ROUTING_LAYER or MAX_ROUTING_LAYER not read")
        return
    if top != high or layers.index(bottom) < layers.index(low):
        report.failed("routing", "layers", f"{bottom} to {top}, planned {low} to {high}")
    else:
        report.passed("routing", "layers", f"{bottom} to {top}")

    # Signal wires above the top layer, and M7 wires on the chip's tracks
    limit = layers.index(high)
    m7 = tech.findLayer("M7")
    above, m7_x = set(), []
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is None or layer.getType() != "ROUTING":
                continue
            if layers.index(layer.getName()) > limit:
                above.add(net.getName())
            if layer == m7 and opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                m7_x.append((decoder.getPoint()[0], net.getName()))
    if above:
        report.failed("routing", "wires", f"{len(above)} nets above {high}, e.g. {sorted(above)[0]}")

    if level == "csvp":
        grid = block.findTrackGrid(m7)
        pitch = m7.getPitch()
        patterns = [grid.getGridPatternX(index) for index in range(grid.getNumGridPatternsX())]
        offsets = sorted(origin % (3 * pitch) for origin, _, step in patterns if step == 3 * pitch)
        if len(patterns) == 2 and len(offsets) == 2 and offsets[1] - offsets[0] == pitch:
            report.passed("routing", "M7 tracks", "two of every three tracks, the third left to the chip")
            free = (offsets[1] + pitch) % (3 * pitch)
            on_free = sorted({name for x, name in m7_x if x % (3 * pitch) == free})
            if on_free:
                report.failed("routing", "M7 free tracks", f"{len(on_free)} nets on the chip's tracks")
            covered = special_on_tracks(block, m7, free, 3 * pitch)
            dbu = block.getDbUnitsPerMicron()
            if covered:
                count = sum(len(shapes) for shapes in covered.values())
                net, (box, *_) = next(iter(sorted(covered.items())))
                report.failed("routing", "M7 free tracks, special nets",
                              f"{count} shapes of {', '.join(sorted(covered))} on or beside the chip's tracks, "
                              f"e.g. {net} x = {box[0] / dbu:.3f} to {box[1] / dbu:.3f} um")
            else:
                report.passed("routing", "M7 free tracks, special nets",
                              "no power or ground shape on or beside the chip's tracks")
        else:
            report.failed("routing", "M7 tracks", f"patterns {patterns} leave no third track free")


def special_on_tracks(block, layer, free, step):
    """M7 shapes of special nets, vias included, that a wire on a chip's track would touch"""
    # A chip wire of minimum width on the track keeps minimum spacing from ours
    reach = layer.getWidth() // 2 + layer.getSpacing()
    covered = {}
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    shapes = [shape for shape in sbox.getViaBoxes([]) if shape.getTechLayer() == layer]
                    boxes = [(shape.xMin(), shape.xMax()) for shape in shapes]
                elif sbox.getTechLayer() == layer:
                    boxes = [(sbox.xMin(), sbox.xMax())]
                else:
                    continue
                for low, high in boxes:
                    # first chip track past low - reach
                    track = low - reach + 1 + (free - (low - reach + 1)) % step
                    if track < high + reach:
                        covered.setdefault(net.getName(), []).append((low, high))
    return covered


def check_vt(report, block, settings):
    first = settings.get("ASAP7_USE_VT", "").split()
    if not first or first[0] != "LVT":
        report.failed("vt", "order", f"ASAP7_USE_VT = {' '.join(first)}, LVT first")
    counts = Counter()
    for inst in block.getInsts():
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", inst.getMaster().getName())
        if match and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    share = counts["SL"] / total if total else 0.0
    text = f"LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} ({100 * share:.1f}%)"
    if share > SLVT_SHARE:
        report.failed("vt", "SLVT share", text + f", at most {100 * SLVT_SHARE:.0f}%")
    else:
        report.passed("vt", "SLVT share", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="folder of floorplan.py's output")
    parser.add_argument("--synchronizers", help="synthesis list of synchronizer instances")
    parser.add_argument("--json", help="report file")
    parser.add_argument("--revision", choices=["base", "eco"], default="base")
    args = parser.parse_args()

    targets = json.loads((Path(args.floorplan) / "floorplan.json").read_text())
    plan = targets["levels"][args.level]
    settings = read_settings(args.settings)
    synchronizers_file = Path(args.synchronizers or Path(args.odb).parent / "synchronizers.txt")
    synchronizers = synchronizers_file.read_text().split() if synchronizers_file.exists() else None

    report = Report()
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None:
        report.failed("database", args.odb, "can't be read")
    else:
        block = db.getChip().getBlock()
        dbu = block.getDbUnitsPerMicron()
        routed = is_routed(block)
        legalized = is_legalized(block)
        state = "routed" if routed else ("placed" if legalized else "globally placed, not legalized")
        report.note("database", Path(args.odb).name, state)
        check_outline(report, block, plan, dbu)
        check_utilization(report, args.level, block, plan, targets, dbu, routed)
        check_macros(report, block, plan, dbu)
        check_keepouts(report, block, plan, targets, dbu, legalized, args.revision)
        check_pins(report, args.level, block, plan, dbu)
        if synchronizers is None:
            report.failed("scan", "synchronizers", f"{synchronizers_file} missing")
        else:
            check_scan(report, args.level, block, targets, synchronizers)
        check_routing(report, args.level, block, targets, settings)
        check_vt(report, block, settings)

    failures = report.failures
    print(f"{len(failures)} failed of {len(report.items)} items" if failures else
          f"all {len(report.items)} items passed or noted")
    if args.json:
        Path(args.json).write_text(json.dumps(report.items, indent=1) + "\n")
    sys.exit(1 if failures else 0)


main()
