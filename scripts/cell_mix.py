# Cell mix of both levels
#
# Run with: openroad -python -exit scripts/cell_mix.py -- [--tile DATABASE] [--top DATABASE] [--out FILE] [--pending FILE]
# A miss that the pending file lists as "cell-mix/LEVEL/ITEM" is reported as
# open and does not fail the run. With --slvt-fault, the tile is written with
# every other cell on its SLVT master instead, as a bad input for the check.

import argparse
import collections
import pathlib
import re
import sys

import odb

# Physical-only cells, which count neither as cells nor as cell area
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP"}
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT_SUFFIX = "_ASAP7_75t_SL"
SLVT_LIMIT = 28.0
HOLD_LIMIT = 10.0

# Hold buffers: hold<N> from repair_timing -hold at both levels,
# eco_hold_pad_<N> from the top's ECO, at the endpoints that repair gave up on,
# and port_hold_pad_<N> from the top's hold stage, on its port paths.
# The clock trees' delay buffers (clk_pad_<N>, <buffer>_delay<N>) balance
# latency and eco_slew_<N> repairs slew, so neither counts.
HOLD_NAME = re.compile(r"^(hold\d+|eco_hold_pad_\d+|port_hold_pad_\d+)$")
HOLD_NAMES = "hold<N> (hold repair), eco_hold_pad_<N> (the top's ECO pads) and port_hold_pad_<N> (the top's port pads)"

parser = argparse.ArgumentParser()
parser.add_argument("--tile", default="build/pce_tile/final.odb")
parser.add_argument("--top", default="build/chambray_pce/final.odb")
parser.add_argument("--out", default="build/flat/cell_mix.txt")
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("--slvt-fault", metavar="DATABASE")
arguments = parser.parse_args([word for word in sys.argv[1:] if word != "--"])


def fail(message):
    print(f"CELL-MIX FAIL: {message}")
    sys.exit(1)


def open_block(level, path):
    if not pathlib.Path(path).is_file():
        fail(f"{level}: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{level}: {path} holds no design")
    print(f"{level}: reading {path}", flush=True)
    return db, chip.getBlock()


def kind(master):
    if master.isBlock() or master.isPad():
        return "macro"
    if master.getType() in PHYSICAL_TYPES or PHYSICAL_NAMES.match(master.getName()):
        return "physical"
    return "cell"


def count(level, path):
    _, block = open_block(level, path)

    # Sort every instance into cells, physical cells and macros
    dbu = block.getDbUnitsPerMicron()
    figures = collections.Counter()
    hold_masters = collections.Counter()
    macros = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        group = kind(master)
        if group == "macro":
            macros[name] += 1
            continue
        if group == "physical":
            figures["physical"] += 1
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        figures["cells"] += 1
        figures["area"] += area
        if name.endswith(SLVT_SUFFIX):
            figures["slvt"] += 1
        if HOLD_NAME.match(inst.getName().rsplit("/", 1)[-1]):
            figures["hold"] += 1
            figures["hold_area"] += area
            hold_masters[name] += 1
    if not figures["cells"]:
        fail(f"{level}: {path} holds no standard cell")

    print(f"{level}: {figures['cells']} cells, {figures['physical']} taps and fill left out, "
          f"macros {dict(macros) or 'none'}")
    print(f"{level}: hold buffers by master {dict(hold_masters) or 'none'}", flush=True)
    return figures, macros


# Write the tile with every other cell on its SLVT master, then stop
if arguments.slvt_fault:
    db, block = open_block("pce_tile", arguments.tile)
    cells = [inst for inst in block.getInsts() if kind(inst.getMaster()) == "cell"]
    swapped = 0
    for inst in cells[::2]:
        slvt = db.findMaster(re.sub(r"_ASAP7_75t_[LR]$", SLVT_SUFFIX, inst.getMaster().getName()))
        if slvt is not None and slvt.getName() != inst.getMaster().getName() and inst.swapMaster(slvt):
            swapped += 1
    if not swapped:
        fail(f"pce_tile: no cell of {arguments.tile} has an SLVT master to swap to")
    pathlib.Path(arguments.slvt_fault).parent.mkdir(parents=True, exist_ok=True)
    odb.write_db(db, arguments.slvt_fault)
    print(f"cell mix: {swapped} of {len(cells)} cells swapped to SLVT, written to {arguments.slvt_fault}")
    sys.exit(0)

levels = {"pce_tile": count("pce_tile", arguments.tile), "chambray_pce": count("chambray_pce", arguments.top)}

# The block: every tile copy and the top's own cells
copies = levels["chambray_pce"][1]["pce_tile"]
if not copies:
    fail(f"chambray_pce: {arguments.top} holds no pce_tile instance")
block = collections.Counter()
for key, value in levels["pce_tile"][0].items():
    block[key] += copies * value
block.update(levels["chambray_pce"][0])
rows = [(level, figures) for level, (figures, _) in levels.items()] + [("block", block)]

# Table
lines = [
    "Cell mix of chambray_pce (written by scripts/cell_mix.py)",
    f"tile: {arguments.tile}",
    f"top:  {arguments.top}",
    "",
    f"{'level':<14} {'cells':>8} {'SLVT':>7} {'SLVT %':>7} {'area um2':>10} {'hold':>6} {'hold um2':>9} {'hold %':>7}",
]
for level, figures in rows:
    lines.append(f"{level:<14} {figures['cells']:>8} {figures['slvt']:>7} {100 * figures['slvt'] / figures['cells']:>7.1f} "
                 f"{figures['area']:>10.1f} {figures['hold']:>6} {figures['hold_area']:>9.1f} "
                 f"{100 * figures['hold_area'] / figures['area']:>7.1f}")
lines += [
    "",
    "Cells are the standard-cell instances, with taps, fill, decap and SRAMs left out.",
    f"The block row counts {copies} copies of pce_tile and the top's own cells.",
    f"SLVT cells are those whose master ends in {SLVT_SUFFIX}, at most {SLVT_LIMIT:.0f}% of the cell count.",
    f"Hold buffers are the instances named {HOLD_NAMES}, under {HOLD_LIMIT:.0f}% of the cell area.",
    f"A miss with a row cell-mix/LEVEL/slvt or cell-mix/LEVEL/hold in {arguments.pending} is OPEN and does not fail.",
    "",
]
print("\n".join(lines), flush=True)

# Compare each level's shares with the limits
pending = pathlib.Path(arguments.pending)
pending_rows = pending.read_text().splitlines() if pending.is_file() else []
listed = {line.split()[0] for line in pending_rows if line.startswith("cell-mix/")}
failed = []
for level, figures in rows:
    slvt = 100 * figures["slvt"] / figures["cells"]
    hold = 100 * figures["hold_area"] / figures["area"]
    for item, ok, text in [
        ("slvt", slvt <= SLVT_LIMIT, f"{slvt:.2f}% of {figures['cells']} cells, at most {SLVT_LIMIT:.0f}%"),
        ("hold", hold < HOLD_LIMIT, f"{hold:.2f}% of {figures['area']:.1f} um2 of cells, under {HOLD_LIMIT:.0f}%"),
    ]:
        key = f"cell-mix/{level}/{item}"
        if ok:
            verdict = "PASS"
        elif key in listed:
            verdict = "OPEN"
            text += f", listed in {arguments.pending}"
        else:
            verdict = "FAIL"
            failed.append(f"{key} {text}")
        lines.append(f"{verdict:5} {key:26} {text}")
        print(lines[-1], flush=True)

verdicts = [f"CELL-MIX FAIL: {miss}" for miss in failed] or ["CELL-MIX PASS"]
print("\n".join(verdicts))
output = pathlib.Path(arguments.out)
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text("\n".join(lines + verdicts) + "\n")
print(f"cell mix: written to {output}")
sys.exit(1 if failed else 0)
