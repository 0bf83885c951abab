# GDS hierarchy against the routed DEF

import argparse
import os
import re
import sys
import time
from collections import Counter, defaultdict

import klayout.db as db

# DEF orientation as KLayout rotation and mirror
ORIENTATIONS = {
    "N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
    "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True),
}
ORIENTATION_NAMES = {rotation + 4 * mirror: name for name, (rotation, mirror) in ORIENTATIONS.items()}
NAME_PROPERTY = 1
TOLERANCE_NM = 1.0

parser = argparse.ArgumentParser(description="Compare a level's GDS hierarchy with its routed DEF.")
parser.add_argument("def_file", metavar="DEF")
parser.add_argument("gds_file", metavar="GDS")
parser.add_argument("--lef", nargs="+", action="extend", default=[], required=True,
                    help="LEF files that give every master's SIZE and ORIGIN")
parser.add_argument("--macro", action="append", default=[], metavar="NAME=GDS",
                    help="require cell NAME to equal the top cell of GDS")
parser.add_argument("--allow-empty", default="fakeram.*", metavar="REGEX",
                    help="masters whose GDS cell may be empty (default %(default)s)")
parser.add_argument("--show", type=int, default=10, help="mismatches listed per check")


def usage_error(message):
    print(parser.format_usage(), end="")
    print(f"FAIL gds hierarchy: {message}", flush=True)
    sys.exit(1)


parser.error = usage_error
arguments = parser.parse_args()

started = time.time()
failures = []


class Unreadable(Exception):
    pass


def say(message):
    print(message, flush=True)


def fail(message):
    failures.append(message)
    if len(failures) <= 5 * arguments.show:
        say(f"FAIL {message}")


def micrometers(value_dbu, dbu):
    return f"{value_dbu * dbu:.4f}".rstrip("0").rstrip(".")


def read_def(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no DEF {path}")
    design = units = declared = None
    components = []
    words = []
    inside = False
    with open(path, errors="replace") as stream:
        for line in stream:
            tokens = line.replace(";", " ; ").split()
            if not tokens:
                continue
            if not inside:
                if tokens[0] == "DESIGN" and len(tokens) > 1:
                    design = tokens[1]
                elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(tokens[3])
                elif tokens[0] == "COMPONENTS":
                    declared = int(tokens[1])
                    inside = True
                continue
            if tokens[:2] == ["END", "COMPONENTS"]:
                break
            words.extend(tokens)
            while ";" in words:
                end = words.index(";")
                statement, words = words[:end], words[end + 1:]
                if statement and statement[0] == "-":
                    components.append(parse_component(statement))
    if design is None or units is None or declared is None:
        raise Unreadable(f"{path} has no DESIGN, UNITS or COMPONENTS section")
    return design, units, declared, components


def parse_component(statement):
    name, master = statement[1], statement[2]
    for index in range(3, len(statement) - 5):
        if statement[index] in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(":
            x, y, orient = statement[index + 2], statement[index + 3], statement[index + 5]
            return name, master, int(x), int(y), orient
    return name, master, None, None, None


def read_lef(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f"no LEF {path}")
        name = None
        with open(path, errors="replace") as stream:
            for line in stream:
                tokens = line.replace(";", " ; ").split()
                if not tokens:
                    continue
                if tokens[0] == "MACRO" and len(tokens) > 1:
                    name = tokens[1]
                    macros[name] = {"size": None, "origin": (0.0, 0.0), "class": None, "foreign": (0.0, 0.0)}
                elif name is None:
                    continue
                elif tokens[:2] == ["END", name]:
                    name = None
                elif tokens[0] == "SIZE":
                    macros[name]["size"] = (float(tokens[1]), float(tokens[3]))
                elif tokens[0] == "ORIGIN":
                    macros[name]["origin"] = (float(tokens[1]), float(tokens[2]))
                elif tokens[0] == "CLASS" and macros[name]["class"] is None:
                    macros[name]["class"] = tokens[1]
                elif tokens[0] == "FOREIGN" and len(tokens) > 4 and tokens[2] != ";":
                    macros[name]["foreign"] = (float(tokens[2]), float(tokens[3]))
    return macros


def read_gds(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    say(f"  {len(tops)} top cell(s) {', '.join(cell.name for cell in tops[:5])}, "
        f"{layout.cells()} cells, {layout.layers()} layers, dbu {layout.dbu:g} um")
    return layout, tops


def each_placement(instance):
    array = instance.cell_inst
    if array.is_complex():
        for transform in array.each_cplx_trans():
            yield None, transform
    else:
        for transform in array.each_trans():
            yield transform, db.ICplxTrans(transform)


def instance_name(instance):
    value = instance.property(NAME_PROPERTY) if instance.has_prop_id() else None
    return "" if value is None else str(value)


def lef_box(macros, master, dbu):
    macro = macros.get(master)
    if macro is None or macro["size"] is None or macro["foreign"] != (0.0, 0.0):
        return None
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    return db.Box(round(-origin_x / dbu), round(-origin_y / dbu),
                  round((width - origin_x) / dbu), round((height - origin_y) / dbu))


def check_placements(layout, top, units, declared, components, macros):
    dbu = layout.dbu
    scale = 1.0 / (units * dbu)
    tolerance = max(1, round(TOLERANCE_NM / 1000 / dbu))

    # Expected instances, keyed by master, origin and orientation
    expected = Counter()
    owners = defaultdict(list)
    def_counts = Counter()
    skipped = Counter()
    boxes = {}
    if len(components) != declared:
        fail(f"DEF declares {declared} components but lists {len(components)}")
    for name, master, x, y, orient in components:
        def_counts[master] += 1
        if x is None:
            fail(f"placement: {name} ({master}) is not placed in the DEF")
            skipped[master] += 1
            continue
        if orient not in ORIENTATIONS:
            fail(f"placement: {name} ({master}) has unknown orientation {orient}")
            skipped[master] += 1
            continue
        if master not in boxes:
            macro = macros.get(master)
            if macro is None or macro["size"] is None:
                fail(f"placement: master {master} has no SIZE in the LEF files")
            elif macro["foreign"] != (0.0, 0.0):
                fail(f"placement: master {master} has a FOREIGN offset, which this check does not handle")
            boxes[master] = lef_box(macros, master, dbu)
        if boxes[master] is None:
            skipped[master] += 1
            continue
        rotation, mirror = ORIENTATIONS[orient]
        placed = boxes[master].transformed(db.Trans(rotation, mirror, 0, 0))
        key = (master, round(x * scale) - placed.left, round(y * scale) - placed.bottom, rotation + 4 * mirror)
        expected[key] += 1
        owners[key].append(name)

    # Instances in the GDS top cell
    found = Counter()
    found_names = defaultdict(list)
    gds_counts = Counter()
    vias = 0
    masters = set(def_counts)
    for instance in top.each_inst():
        child = instance.cell
        if child.name not in masters and child.name.startswith("VIA_") and child.child_instances() == 0:
            vias += instance.size()
            continue
        for simple, transform in each_placement(instance):
            gds_counts[child.name] += 1
            if simple is None:
                key = (child.name, None, None, transform.to_s(False, dbu))
            else:
                key = (child.name, simple.disp.x, simple.disp.y, simple.rot)
            found[key] += 1
            found_names[key].append(instance_name(instance))
    say(f"  GDS top {top.name}: {sum(gds_counts.values())} cell instances, {vias} via instances (VIA_* cells)")

    # Match exactly, then within the tolerance
    missing = expected - found
    extra = found - expected
    offsets = sorted(((dx, dy) for dx in range(-tolerance, tolerance + 1) for dy in range(-tolerance, tolerance + 1)),
                     key=lambda offset: abs(offset[0]) + abs(offset[1]))
    if missing and extra:
        for key in list(missing):
            master, x, y, code = key
            for dx, dy in offsets:
                near = (master, x + dx, y + dy, code)
                if missing[key] and extra.get(near):
                    paired = min(missing[key], extra[near])
                    missing[key] -= paired
                    extra[near] -= paired
        missing += Counter()
        extra += Counter()

    # Counts per master
    missing_counts = skipped.copy()
    for (master, *_), count in missing.items():
        missing_counts[master] += count
    blocks = sorted(master for master in set(def_counts) | set(gds_counts)
                    if (macros.get(master) or {}).get("class") not in ("CORE", "ENDCAP"))
    cells = sorted((set(def_counts) | set(gds_counts)) - set(blocks), key=lambda master: (-def_counts[master], master))
    say(f"  {'master':<28} {'DEF':>8} {'GDS':>8} {'matched':>8}")
    for group, names in (("blocks and macros", blocks), ("standard cells", cells)):
        say(f"  {group}: {len(names)} master(s), {sum(def_counts[name] for name in names)} components")
        for master in names:
            say(f"  {master:<28} {def_counts[master]:>8} {gds_counts[master]:>8} "
                f"{def_counts[master] - missing_counts[master]:>8}")
    srams = sum(count for master, count in def_counts.items() if master.startswith("fakeram"))
    say(f"  SRAM macros placed at this level: {srams}")

    # Empty masters
    pattern = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    for master in sorted(masters):
        cell = layout.cell(master)
        if cell is None:
            fail(f"placement: master {master} has no cell in the GDS")
        elif cell.is_empty() and not (pattern and pattern.fullmatch(master)):
            fail(f"placement: master {master} is an empty cell in the GDS")

    # Mismatches, as DEF locations
    absent = []
    for key, count in sorted(missing.items()):
        master, x, y, code = key
        corner = boxes[master].transformed(db.Trans(code % 4, code >= 4, 0, 0)).p1
        for name in owners[key][:count]:
            absent.append(f"placement: {name} ({master}) has no instance at {micrometers(x + corner.x, dbu)} "
                          f"{micrometers(y + corner.y, dbu)} {ORIENTATION_NAMES[code]}")
    surplus = []
    for key, count in sorted(extra.items(), key=str):
        master, x, y, code = key
        if master not in boxes:
            boxes[master] = lef_box(macros, master, dbu)
        for name in found_names[key][:count]:
            label = f" ({name})" if name else ""
            if x is None:
                surplus.append(f"placement: extra instance of {master}{label} with transformation {code}")
            elif boxes.get(master) is None:
                surplus.append(f"placement: extra instance of {master}{label} with origin "
                               f"{micrometers(x, dbu)} {micrometers(y, dbu)} {ORIENTATION_NAMES[code]}")
            else:
                corner = boxes[master].transformed(db.Trans(code % 4, code >= 4, 0, 0)).p1
                surplus.append(f"placement: extra instance of {master}{label} at {micrometers(x + corner.x, dbu)} "
                               f"{micrometers(y + corner.y, dbu)} {ORIENTATION_NAMES[code]}")
    for lines in (absent, surplus):
        for line in lines[:arguments.show]:
            fail(line)
        if len(lines) > arguments.show:
            say(f"  ... {len(lines) - arguments.show} more like this")
    missing_total = sum(missing_counts.values())
    extra_total = sum(extra.values())
    matched = len(components) - missing_total
    say(f"  placements: {len(components)} components, {matched} matched within {TOLERANCE_NM:g} nm, "
        f"{missing_total} missing, {extra_total} extra")
    return matched, missing_total, extra_total, def_counts, blocks


def compare_macro(layout, name, path):
    say(f"reading macro GDS {path}")
    macro_layout, tops = read_gds(path)
    if len(tops) != 1:
        fail(f"macro {name}: {path} has {len(tops)} top cells")
        return None
    source = tops[0]
    target = layout.cell(name)
    if source.name != name:
        fail(f"macro {name}: the top cell of {path} is {source.name}")
        return None
    if target is None:
        fail(f"macro {name}: the GDS has no cell {name}")
        return None
    if abs(macro_layout.dbu - layout.dbu) > 1e-12:
        fail(f"macro {name}: dbu {macro_layout.dbu:g} in {path} differs from {layout.dbu:g}")
        return None

    # Layers of both layouts
    layers = {}
    for index in macro_layout.layer_indexes():
        info = macro_layout.get_info(index)
        layers[(info.layer, info.datatype)] = [index, None]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.setdefault((info.layer, info.datatype), [None, None])[1] = index

    # Compare every cell below the macro, by name
    names = [source.name] + sorted(macro_layout.cell(index).name for index in source.called_cells())
    say(f"comparing {name} with {path}: {len(names)} cells, {len(layers)} layers")
    totals = Counter()
    used = set()
    doubled = []
    bad_cells = 0
    for cell_name in names:
        mine = macro_layout.cell(cell_name)
        theirs = layout.cell(cell_name)
        if theirs is None:
            fail(f"macro {name}: cell {cell_name} is missing from the GDS")
            bad_cells += 1
            continue
        problems = []

        # Child instances
        children = [Counter(), Counter()]
        for side, cell in enumerate((mine, theirs)):
            for instance in cell.each_inst():
                for _, transform in each_placement(instance):
                    children[side][(instance.cell.name, transform.to_s(False, layout.dbu))] += 1
        totals["instances"] += sum(children[0].values())
        lost = children[0] - children[1]
        added = children[1] - children[0]
        if lost or added:
            sample = (sorted(lost) + sorted(added))[0]
            problems.append(f"{sum(lost.values())} instance(s) missing and {sum(added.values())} extra "
                            f"(first {sample[0]} {sample[1]})")

        # Shapes per layer
        counts = [0, 0]
        for (layer, datatype), indexes in sorted(layers.items()):
            regions = []
            labels = []
            for side, (cell, index) in enumerate(((mine, indexes[0]), (theirs, indexes[1]))):
                shapes = cell.shapes(index) if index is not None else db.Shapes()
                counts[side] += shapes.size()
                if side == 0 and not shapes.is_empty():
                    used.add((layer, datatype))
                regions.append(db.Region(shapes))
                labels.append({(shape.text_string, shape.text_pos.x, shape.text_pos.y)
                               for shape in shapes.each(db.Shapes.STexts)})
            difference = regions[0] ^ regions[1]
            if not difference.is_empty():
                box = difference.bbox()
                problems.append(f"layer {layer}/{datatype} differs over {difference.area() * layout.dbu ** 2:.4f} um2 "
                                f"near {box.center().x * layout.dbu:.3f} {box.center().y * layout.dbu:.3f}")
            if labels[0] != labels[1]:
                problems.append(f"layer {layer}/{datatype} has {len(labels[0] - labels[1])} label(s) missing "
                                f"and {len(labels[1] - labels[0])} extra")
        totals["macro shapes"] += counts[0]
        totals["top shapes"] += counts[1]
        if counts[1] != counts[0] and not problems:
            doubled.append(cell_name)
        if problems:
            bad_cells += 1
            for problem in problems[:3]:
                fail(f"macro {name}: cell {cell_name}: {problem}")
    totals["cells"] = len(names)
    totals["layers"] = len(layers)
    totals["used layers"] = len(used)
    say(f"  compared {len(names)} cells on {len(layers)} layers, {len(used)} of them drawn in the macro")
    say(f"  {totals['macro shapes']} shapes and {totals['instances']} instances in {path}, "
        f"{totals['top shapes']} shapes in the top GDS, {bad_cells} cell(s) differ")
    if doubled:
        say(f"  note: {len(doubled)} cell(s) have the same geometry but another shape count in the top GDS "
            f"(for example {', '.join(doubled[:3])}), "
            "because the merge adds the macro's copy of a cell to the one already read")
    if totals["macro shapes"] == 0 or totals["cells"] == 0:
        fail(f"macro {name}: nothing to compare in {path}")
    return totals


def main():
    say(f"reading DEF {arguments.def_file}")
    design, units, declared, components = read_def(arguments.def_file)
    say(f"  design {design}, {len(components)} components, {units} DEF units per um")
    say(f"reading {len(arguments.lef)} LEF file(s)")
    macros = read_lef(arguments.lef)
    say(f"  {len(macros)} macros")
    say(f"reading GDS {arguments.gds_file}")
    layout, tops = read_gds(arguments.gds_file)
    if len(tops) != 1 or tops[0].name != design:
        raise Unreadable(f"{arguments.gds_file} must have exactly one top cell {design}, "
                         f"it has {', '.join(cell.name for cell in tops) or 'none'}")
    top = tops[0]

    # Placements at the top
    say(f"comparing the instances of {design} with the DEF components")
    if not components:
        fail(f"{arguments.def_file} has no components")
    matched, missing, extra, def_counts, blocks = check_placements(layout, top, units, declared, components, macros)

    # Macros against their own GDS
    compared = []
    for option in arguments.macro:
        name, _, path = option.partition("=")
        if not name or not path:
            fail(f"--macro {option} is not NAME=GDS")
            continue
        totals = compare_macro(layout, name, path)
        if totals:
            compared.append(f"{name} equals {path} ({totals['cells']} cells, {totals['used layers']} layers, "
                            f"{totals['macro shapes']} shapes)")

    elapsed = time.time() - started
    block_counts = ", ".join(f"{def_counts[master]} {master}" for master in blocks) or "no blocks"
    if failures:
        say(f"FAIL gds hierarchy: {design}: {missing} of {len(components)} component(s) not placed as in the DEF, "
            f"{extra} extra instance(s), {len(failures)} failed item(s) in all ({elapsed:.0f} s)")
        return 1
    say(f"PASS gds hierarchy: {design}: {matched} components placed as in the DEF ({block_counts}, "
        f"{matched - sum(def_counts[master] for master in blocks)} standard cells)"
        + "".join(f", {text}" for text in compared) + f" ({elapsed:.0f} s)")
    return 0


try:
    sys.exit(main())
except Unreadable as error:
    say(f"FAIL gds hierarchy: {error}")
    sys.exit(1)
except Exception as error:
    say(f"FAIL gds hierarchy: {type(error).__name__}: {error}")
    sys.exit(1)
