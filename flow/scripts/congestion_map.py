# Global-route congestion by region
#
# congestion_map.py REPORT DEF OUTPUT [BIN_UM]
# REPORT is the congestion report file that global_route writes, and the
# DEF gives the die.
import collections
import os
import re
import sys

ENTRY = re.compile(r"violation type: (Horizontal|Vertical) congestion.*?"
                   r"srcs: (.*?)\n.*?overflow:(\d+).*?"
                   r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: congestion_map.py REPORT DEF OUTPUT [BIN_UM]")
    report, def_file, output = sys.argv[1:4]
    step = float(sys.argv[4]) if len(sys.argv) == 5 else 10.0

    # Read the die from the DEF
    with open(def_file) as handle:
        header = handle.read(200000)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", header)[1])
    corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header)
    width = int(corners[3]) / units
    height = int(corners[4]) / units
    columns = int(width // step) + 1
    rows = int(height // step) + 1

    # Sum overflow per bin and direction. The router writes no report when
    # nothing overflows.
    text = ""
    if os.path.exists(report):
        with open(report) as handle:
            text = handle.read()
    bins = collections.defaultdict(lambda: [0, 0])
    nets = collections.defaultdict(collections.Counter)
    total = [0, 0]
    for direction, sources, overflow, x0, y0, x1, y1 in ENTRY.findall(text):
        column = int(((float(x0) + float(x1)) / 2) // step)
        row = int(((float(y0) + float(y1)) / 2) // step)
        index = 0 if direction == "Horizontal" else 1
        bins[(column, row)][index] += int(overflow)
        total[index] += int(overflow)
        for name in re.findall(r"net:(\S+)", sources):
            nets[(column, row)][re.sub(r"\[\d+\]|_\d+_?$|\d+$", "*", name)] += 1

    # Map, north up, one character a bin
    lines = [f"Global-route overflow in {step:.0f} um bins, north up: "
             f"horizontal {total[0]}, vertical {total[1]}",
             "Each bin shows its total overflow: . none, 1-9 a digit, a: 10-99, A: 100 and more.", ""]
    for row in range(rows - 1, -1, -1):
        cells = []
        for column in range(columns):
            value = sum(bins.get((column, row), (0, 0)))
            cells.append("." if value == 0 else str(value) if value < 10 else "a" if value < 100 else "A")
        lines.append(f"{row * step:6.0f} " + "".join(cells))
    lines.append("")

    # Worst bins with their most frequent nets
    lines.append("Worst bins (x, y in um): horizontal, vertical overflow, frequent nets")
    worst = sorted(bins.items(), key=lambda item: -sum(item[1]))[:15]
    for (column, row), (horizontal, vertical) in worst:
        common = ", ".join(f"{name} ({count})" for name, count in nets[(column, row)].most_common(4))
        lines.append(f"  {column * step:6.0f} {row * step:6.0f}  {horizontal:5d} {vertical:5d}  {common}")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


main()
