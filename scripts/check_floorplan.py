# Floorplan and scan targets
#
# Run with: openroad -python -exit scripts/check_floorplan.py -- LEVEL DATABASE
# A failed item that signoff/pending lists as "floorplan/LEVEL/ITEM" is reported
# as open and does not fail the run.

import fnmatch
import pathlib
import re
import sys

import odb

TARGETS = {
    "pce_tile": {
        "utilization": 0.48,
        "top_layer": "M5",
        "chains": 4,
        "halo_um": 0.5,
        "pins": [
            # pattern, side, layers
            ("clk", "north", {"M5"}),
            ("chunk*", "north", {"M3", "M5"}),
            ("tile_id*", "north", {"M3", "M5"}),
            ("cfg_*", "north", {"M3", "M5"}),
            ("walk_in_*", "east", {"M2", "M4"}),
            ("walk_out_*", "west", {"M2", "M4"}),
            ("isect_*", "interior", {"M5"}),
            ("color_*", "interior", {"M5"}),
            ("probe_*", "south", {"M3", "M5"}),
            ("bank_*", "south", {"M3", "M5"}),
            ("rst_n", "south", {"M3", "M5"}),
            ("scan_*", "south", {"M3", "M5"}),
            ("VDD", "interior", {"M5"}),
            ("VSS", "interior", {"M5"}),
        ],
    },
}

EDGE_TOLERANCE_UM = 0.5

# Widest pin channel between facing SRAMs: the bitmap channel holds the hop's
# registers, gates and pins, and the read and write data of every bitmap level
CHANNEL_UM = 40


def um(value):
    return value / 1000.0


def pending_keys(level):
    path = pathlib.Path("signoff/pending")
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and words[0].startswith(f"floorplan/{level}/"):
                keys.add(words[0].rsplit("/", 1)[1])
    return keys


class Report:
    def __init__(self, level):
        self.level = level
        self.listed = pending_keys(level)
        self.failed = []

    def item(self, name, ok, text):
        if ok:
            verdict = "PASS"
        elif name in self.listed:
            verdict = "OPEN"
        else:
            verdict = "FAIL"
            self.failed.append(name)
        print(f"{verdict:5} {name:22} {text}", flush=True)


def side_of(box, die):
    x_mid = (box.xMin() + box.xMax()) / 2
    y_mid = (box.yMin() + box.yMax()) / 2
    tolerance = EDGE_TOLERANCE_UM * 1000
    if box.yMax() >= die.yMax() - tolerance:
        return "north"
    if box.yMin() <= die.yMin() + tolerance:
        return "south"
    if box.xMax() >= die.xMax() - tolerance:
        return "east"
    if box.xMin() <= die.xMin() + tolerance:
        return "west"
    if die.xMin() < x_mid < die.xMax() and die.yMin() < y_mid < die.yMax():
        return "interior"
    return "outside"


def check_utilization(block, report, target):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    macro_area = 0
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        elif master.getType() in ("CORE", "CORE_FEEDTHRU", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL"):
            cell_area += area
    free = core_area - macro_area
    figure = cell_area / free if free > 0 else 0.0
    report.item("utilization", figure >= target - 0.01,
                f"{100 * figure:.1f}% of the core less macros ({cell_area / 1e6:.0f} of {free / 1e6:.0f} um2), target {100 * target:.0f}%")


def check_macros(block, report, halo_um):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    grid = block.getDataBase().getTech().getManufacturingGrid()
    off_grid = [inst.getName() for inst in macros
                if inst.getBBox().xMin() % grid or inst.getBBox().yMin() % grid]
    report.item("macro_grid", not off_grid and macros, f"{len(macros)} macros, {len(off_grid)} off the manufacturing grid")

    # Every signal pin of a macro on a track of its layer, or the router cannot reach it
    tracks = {grid.getTechLayer().getName(): set(grid.getGridY()) for grid in block.getTrackGrids()}
    off_track = []
    for inst in macros:
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in iterm.getMTerm().getMPins():
                layer = mpin.getGeometry()[0].getTechLayer().getName()
                box = iterm.getBBox()
                if (box.yMin() + box.yMax()) // 2 not in tracks.get(layer, ()):
                    off_track.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
                break
    report.item("macro_pin_tracks", not off_track, f"{len(off_track)} macro pins off their layer's tracks {off_track[:3]}")

    unplaced = [inst.getName() for inst in macros if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    report.item("macro_fixed", not unplaced, f"{len(unplaced)} macros not fixed")

    # Pair each macro with the macro whose pin edge faces its own. MY and R180
    # put an SRAM's pins on its east edge, R0 and MX on its west edge.
    def east_pins(inst):
        return inst.getOrient() in ("MY", "R180")

    unpaired = []
    for inst in macros:
        box = inst.getBBox()
        mirrored = east_pins(inst)
        pin_x = box.xMax() if mirrored else box.xMin()
        partner = None
        for other in macros:
            if other is inst or east_pins(other) == mirrored:
                continue
            other_box = other.getBBox()
            other_pin_x = other_box.xMax() if east_pins(other) else other_box.xMin()
            facing = (other_pin_x < pin_x) if not mirrored else (other_pin_x > pin_x)
            overlap = min(box.yMax(), other_box.yMax()) - max(box.yMin(), other_box.yMin())
            if facing and overlap > 0 and abs(other_pin_x - pin_x) <= CHANNEL_UM * 1000:
                partner = other
        if partner is None:
            unpaired.append(inst.getName())
    # The bank stands alone, and so does the last bitmap SRAM of an odd count,
    # which must face a channel that the bitmap pairs below it use
    paired = [inst for inst in macros if inst.getName() not in unpaired]
    channel_x = {(inst.getBBox().xMax() if east_pins(inst) else inst.getBBox().xMin())
                 for inst in paired if inst.getMaster().getName() == "fakeram7_64x256"}
    lone = []
    for inst in macros:
        if inst.getName() not in unpaired or "u_bank" in inst.getName():
            continue
        box = inst.getBBox()
        pin_x = box.xMax() if east_pins(inst) else box.xMin()
        single_bitmap = (inst.getMaster().getName() == "fakeram7_64x256"
                         and any(abs(pin_x - x) <= CHANNEL_UM * 1000 for x in channel_x)
                         and sum(1 for name in unpaired if "bitmap" in name) == 1)
        if not single_bitmap:
            lone.append(inst.getName())
    report.item("macro_pairs", not lone,
                f"{len(paired)} macros face a partner across a pin channel; others alone: "
                f"{', '.join(name for name in unpaired if name not in lone) or 'none'}; misplaced: {', '.join(lone) or 'none'}")

    # Every orientation keeps the pins on a side edge, on M4 tracks; a rotation
    # would not
    orients = {inst.getOrient() for inst in macros}
    report.item("macro_orient", orients <= {"R0", "MY", "MX", "R180"}, f"orientations {sorted(orients)}")

    # Keep standard cells out of the halo round each macro
    halo = int(halo_um * 1000)
    intruders = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE":
            continue
        box = inst.getBBox()
        for macro in macros:
            mbox = macro.getBBox()
            if (box.xMax() > mbox.xMin() - halo and box.xMin() < mbox.xMax() + halo
                    and box.yMax() > mbox.yMin() - halo and box.yMin() < mbox.yMax() + halo):
                intruders += 1
                break
    report.item("keepout", intruders == 0, f"{intruders} cells within {halo_um} um of a macro")


def check_pins(block, report, rules):
    die = block.getDieArea()
    wrong = []
    unmatched = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        rule = next((r for r in rules if fnmatch.fnmatchcase(name, r[0])), None)
        if rule is None:
            unmatched.append(name)
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            wrong.append(f"{name} has no pin shape")
            continue
        for box in boxes:
            side = side_of(box, die)
            layer = box.getTechLayer().getName()
            if side != rule[1] or layer not in rule[2]:
                wrong.append(f"{name} {side} {layer}")
                break
    report.item("pin_rules", not unmatched, f"{len(unmatched)} ports without a rule {unmatched[:4]}")
    report.item("pin_sides", not wrong, f"{len(wrong)} ports on the wrong side or layer {wrong[:4]}")


def check_hop_tracks(block, report):
    ins = {}
    outs = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(r"(isect|color)_(in|out)(_valid)?(?:\[(\d+)\])?", bterm.getName())
        if not match:
            continue
        key = (match[1], match[3] or "", match[4] or "")
        box = bterm.getBBox()
        (ins if match[2] == "in" else outs)[key] = box
    bad = [key for key in ins if key not in outs
           or (ins[key].yMin() + ins[key].yMax()) != (outs[key].yMin() + outs[key].yMax())
           or ins[key].xMin() <= outs[key].xMax()]
    report.item("hop_tracks", ins and not bad,
                f"{len(ins)} hop inputs, {len(bad)} not on their output's track east of it")


def check_layers(block, report, top_layer, level):
    tech = block.getDataBase().getTech()
    limit = tech.findLayer(top_layer).getRoutingLevel()
    high = [bterm.getName() for bterm in block.getBTerms()
            for bpin in bterm.getBPins() for box in bpin.getBoxes()
            if box.getTechLayer().getRoutingLevel() > limit and bterm.getSigType() not in ("POWER", "GROUND")]
    report.item("pin_layers", not high, f"{len(high)} signal pins above {top_layer}")

    settings = []
    for path in sorted(pathlib.Path("flow", "tile" if level == "pce_tile" else "top").glob("*.tcl")):
        for line in path.read_text().splitlines():
            match = re.match(r"\s*set_routing_layers\b.*-signal\s+(\S+)-(\S+)", line)
            if match:
                settings.append((path.name, match[2]))
    over = [f"{name}: {layer}" for name, layer in settings
            if tech.findLayer(layer).getRoutingLevel() > limit]
    report.item("route_layers", settings and not over,
                f"{len(settings)} routing-layer settings, {len(over)} above {top_layer} {over}")


def chain_next(net):
    """The scan flops and ports that a chain net reaches, through buffers and inverters."""
    found = []
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        found.extend(("port", bterm.getName()) for bterm in current.getBTerms()
                     if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster()
            if iterm.getMTerm().getName() == "SI":
                found.append(("flop", iterm.getInst()))
            elif re.match(r"(BUF|INV|HB)", master.getName()):
                stack.extend(out.getNet() for out in iterm.getInst().getITerms() if out.isOutputSignal())
    return found


def check_chains(block, report, count):
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"(DFF|DHL|DLL|ASYNC)", inst.getMaster().getName())
             and "first_stage" not in inst.getName() and "reset_sync" not in inst.getName()]
    report.item("scan_swap", not plain, f"{len(scan_flops)} scan flops, {len(plain)} other flops that are not synchronizer stages {plain[:3]}")

    visited = set()
    problems = []
    lengths = []
    for index in range(count):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is None:
            problems.append(f"no scan_in[{index}]")
            continue
        net = bterm.getNet()
        length = 0
        end = None
        while True:
            reached = chain_next(net)
            flops = [inst for kind, inst in reached if kind == "flop"]
            ports = [name for kind, name in reached if kind == "port"]
            if len(flops) + len(ports) != 1:
                problems.append(f"chain {index} forks or breaks after {length} flops")
                break
            if ports:
                end = ports[0]
                break
            flop = flops[0]
            if flop.getName() in visited:
                problems.append(f"chain {index} meets {flop.getName()} twice")
                break
            visited.add(flop.getName())
            length += 1
            outputs = [iterm for iterm in flop.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
            net = outputs[0].getNet() if outputs else None
        if end is not None and end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end}")
        lengths.append(length)
    missing = scan_flops - visited
    report.item("scan_chains", not problems and not missing and len(lengths) == count,
                f"{len(lengths)} chains of {lengths} flops; {len(missing)} scan flops on no chain; {problems[:3]}")


def main():
    arguments = [word for word in sys.argv[1:] if word != "--"]
    if len(arguments) != 2 or arguments[0] not in TARGETS:
        print(f"usage: check_floorplan.py {{{','.join(TARGETS)}}} DATABASE", file=sys.stderr)
        sys.exit(2)
    level, path = arguments
    targets = TARGETS[level]

    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        print(f"FAIL  cannot read {path}")
        sys.exit(1)
    block = db.getChip().getBlock()
    print(f"floorplan check of {level} on {path}", flush=True)

    report = Report(level)
    check_utilization(block, report, targets["utilization"])
    check_macros(block, report, targets["halo_um"])
    check_pins(block, report, targets["pins"])
    check_hop_tracks(block, report)
    check_layers(block, report, targets["top_layer"], level)
    check_chains(block, report, targets["chains"])

    if report.failed:
        print(f"FLOORPLAN FAIL: {', '.join(report.failed)}")
        sys.exit(1)
    print("FLOORPLAN PASS")


main()
