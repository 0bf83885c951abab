# Tile floorplan
import math
import os

import macros
import pins
import trace
from session import Units, open_design, setting

design = open_design(netlist=setting("NETLIST"))
block = design.getBlock()
db = block.getDb()
units = Units(block)
reports = setting("REPORTS")
os.makedirs(reports, exist_ok=True)

# Find the SRAMs by master
trie = macros.instances_of(block, "fakeram_256x64")
bitmaps = macros.instances_of(block, "fakeram7_64x256")
banks = macros.instances_of(block, "fakeram_256x128")
print(f"SRAMs: {len(trie)} trie, {len(bitmaps)} bitmap, {len(banks)} bank")
if len(trie) != 4 or len(banks) != 1 or len(bitmaps) not in (3, 4, 5):
    raise SystemExit("error: the netlist does not hold the tile's SRAMs")
bank = banks[0]

# Order the trie levels by data flow: each level's address comes from the one before
feeds = {inst.getName(): trace.fanin_macros(inst, "addr_in") for inst in trie}
levels = []
remaining = list(trie)
while remaining:
    names = {inst.getName() for inst in remaining}
    first = next((inst for inst in remaining
                  if not (feeds[inst.getName()] & names) - {inst.getName()}), remaining[0])
    levels.append(first)
    remaining.remove(first)
print("trie levels:", ", ".join(inst.getName() for inst in levels))

# Cell area, with each flop at its scan twin's size
cell_area = 0.0
flops = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    cell_area += units.um_of(master.getWidth()) * units.um_of(master.getHeight())
    if master.getName().startswith("DFFHQN"):
        flops += 1
scan_master = db.findMaster("SDFHx1_ASAP7_75t_L")
flop_master = db.findMaster("DFFHQNx1_ASAP7_75t_L")
scan_extra = flops * units.um_of(scan_master.getWidth() - flop_master.getWidth()) \
    * units.um_of(scan_master.getHeight())
cell_area += scan_extra
macro_area = sum(units.um_of(i.getMaster().getWidth()) * units.um_of(i.getMaster().getHeight())
                 for i in trie + bitmaps + banks)

# Packing, in microns
utilization = float(setting("TILE_UTILIZATION"))
halo = float(setting("MACRO_HALO"))
channel = float(setting("PIN_CHANNEL"))
hop_channel = float(setting("HOP_CHANNEL"))
edge_ns = float(setting("EDGE_BAND"))
logic_band_min = float(setting("LOGIC_BAND_MIN"))
trie_w, trie_h = (units.um_of(v) for v in macros.macro_size(block, "fakeram_256x64"))
bitmap_w, bitmap_h = (units.um_of(v) for v in macros.macro_size(block, "fakeram7_64x256"))
bank_w, bank_h = (units.um_of(v) for v in macros.macro_size(block, "fakeram_256x128"))

bitmap_pairs = math.ceil(len(bitmaps) / 2)
core_w = halo + 2 * bitmap_w + hop_channel + channel + bank_w + halo
core_w = max(core_w, 2 * halo + 2 * (2 * trie_w + channel) + 2 * halo)
stack_h = max(bitmap_pairs * bitmap_h + (bitmap_pairs - 1) * 2 * halo, bank_h)
fixed_h = edge_ns + stack_h + trie_h + edge_ns

# Grow the band between the trie row and the bitmap stack until the cells fit
free_needed = cell_area / utilization
logic_band = max(logic_band_min, (free_needed + macro_area) / core_w - fixed_h)
row = 0.270
core_h = math.ceil((fixed_h + logic_band) / row) * row
logic_band = core_h - fixed_h
core_w = math.ceil(core_w / 0.432) * 0.432
free_area = core_w * core_h - macro_area
achieved = cell_area / free_area

# Outline
margin = float(setting("CORE_MARGIN"))
die_w = core_w + 2 * margin
die_h = core_h + 2 * margin
design.evalTclString(
    f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {die_w:.3f} {die_h:.3f}}} "
    f"-core_area {{{margin:.3f} {margin:.3f} {margin + core_w:.3f} {margin + core_h:.3f}}}")
design.evalTclString(f"source {setting('PLATFORM_DIR')}/openRoad/make_tracks.tcl")
core = block.getCoreArea()
x0 = units.um_of(core.xMin())
y0 = units.um_of(core.yMin())
x1 = units.um_of(core.xMax())
y1 = units.um_of(core.yMax())

# Snap macros to sites in x and to the M4 pin tracks in y
m4_tracks = pins.tracks(block, "M4")
pin_centre = 0.060
grid = (x0, 0.054, 0.048, units.um_of(m4_tracks[0]) - pin_centre)

# Bitmap pairs, stacked from the south band up, channels one above the other
stack = []
y = y0 + edge_ns
for pair in range(bitmap_pairs):
    west = bitmaps[2 * pair]
    east = bitmaps[2 * pair + 1] if 2 * pair + 1 < len(bitmaps) else None
    if east is not None:
        macros.facing_pair(west, east, x0 + halo, y, hop_channel, units, grid)
    else:
        macros.place(west, x0 + halo, y, "MY", units, *grid)
    stack.append((west, east))
    y += bitmap_h + 2 * halo
stack_top = units.um_of(stack[-1][0].getBBox().yMax())
bitmap_channel = (units.um_of(stack[0][0].getBBox().xMax()),
                  units.um_of(stack[0][0].getBBox().xMax()) + hop_channel)

# Bank beside the stack on the south band, its pins facing the stack's back
bank_x = bitmap_channel[1] + bitmap_w + channel
macros.place(bank, bank_x, y0 + edge_ns, "R0", units, *grid)

# Trie row under the north band, levels running west as the walk does
trie_y = y1 - edge_ns - trie_h
macros.facing_pair(levels[3], levels[2], x0 + halo, trie_y, channel, units, grid)
east_pair_x = x1 - halo - 2 * trie_w - channel
macros.facing_pair(levels[1], levels[0], east_pair_x, trie_y, channel, units, grid)

problems = macros.check_macros(block)
if problems:
    raise SystemExit("error: illegal macro placement:\n  " + "\n  ".join(problems))

# Cut rows around the macros
design.evalTclString(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")

# Keep pins off the M5 straps of the power grid
strap_width = float(setting("STRAP_WIDTH"))
strap_spacing = float(setting("STRAP_SPACING"))
strap_pitch = float(setting("STRAP_PITCH"))
strap_offset = float(setting("STRAP_OFFSET"))
clearance = 0.072
keepout = []
x = x0 + strap_offset
while x < x1:
    keepout.append((units.dbu_of(x - clearance),
                    units.dbu_of(x + 2 * strap_width + strap_spacing + clearance)))
    x += strap_pitch
keepouts = {"M5": keepout}

# Clock at the centre of the north edge
die = block.getDieArea()
m5 = pins.TrackPool(block, "M5", keepout)
centre = (die.xMin() + die.xMax()) // 2
clk_x = m5.take_nearest(centre)
depth = units.dbu_of(pins.PIN_DEPTH)
half = m5.width // 2
pins.add_pin(block, "clk", "M5", clk_x - half, die.yMax() - depth, clk_x + half, die.yMax())

# North edge: chunk and strap inputs east of the clock, near level 0; configuration west
span = units.dbu_of(2.0)
north_east = pins.bus(block, "chunk_valid") + pins.bus(block, "chunk") + pins.bus(block, "tile_id")
north_west = []
for base in ("cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata"):
    north_west += pins.bus(block, base)
keepouts["M5"] = keepout + [(clk_x - span, clk_x + span)]
pins.edge_pins(block, units, north_west, "north", ["M3", "M5"],
               core.xMin(), clk_x - span, keepouts)
pins.edge_pins(block, units, north_east, "north", ["M3", "M5"],
               clk_x + span, core.xMax(), keepouts)

# Walk hand-off at the same heights on both side edges, in the logic band
walk_low = units.dbu_of(stack_top + 2 * halo)
walk_high = units.dbu_of(trie_y - 2 * halo)
walk_in = pins.bus(block, "walk_in_active") + pins.bus(block, "walk_in_node") \
    + pins.bus(block, "walk_in_color")
walk_out = pins.bus(block, "walk_out_active") + pins.bus(block, "walk_out_node") \
    + pins.bus(block, "walk_out_color")
pins.edge_pins(block, units, walk_in, "east", ["M4", "M2"], walk_low, walk_high)
pins.edge_pins(block, units, walk_out, "west", ["M4", "M2"], walk_low, walk_high)

# South edge: test and reset under the stack, probes and bank results under the bank
south_west = pins.bus(block, "scan_in") + pins.bus(block, "scan_out") \
    + pins.bus(block, "scan_en") + pins.bus(block, "rst_n")
south_east = []
for base in ("probe_valid", "probe_bucket", "probe_group", "probe_colors",
             "bank_valid", "bank_hit", "bank_rule", "bank_action"):
    south_east += pins.bus(block, base)
split = units.dbu_of(bitmap_channel[1] + bitmap_w / 2)
pins.edge_pins(block, units, south_west, "south", ["M3", "M5"], core.xMin(), split, keepouts)
pins.edge_pins(block, units, south_east, "south", ["M3", "M5"], split, core.xMax(), keepouts)

# Intersection hop: M5 squares over the bitmap channels, each bit's input
# east of its output on one M6 track. Bits sit over the channel of the pair
# whose SRAM drives them, ordered by the read data pin's height.
hop_out = pins.bus(block, "isect_out")
owner = {}
for index, (west, east) in enumerate(stack):
    for inst in (west, east):
        if inst is None:
            continue
        for iterm in inst.getITerms():
            name = iterm.getMTerm().getName()
            if name.startswith("rd_out[") and iterm.getNet() is not None:
                bit = int(name[7:-1])
                for port in trace.fanout_ports(iterm):
                    owner[port] = (index, bit)
untraced = [name for name in hop_out if name not in owner]
if untraced:
    print(f"note: {len(untraced)} intersection bits not traced to a bitmap SRAM; placed by index")
for position, name in enumerate(hop_out):
    owner.setdefault(name, (min(position * len(stack) // len(hop_out), len(stack) - 1), position))

groups = [[] for _ in stack]
for name in hop_out:
    groups[owner[name][0]].append(name)
for group in groups:
    group.sort(key=lambda name: (owner[name][1], name))
extras = pins.bus(block, "isect_out_valid") + pins.bus(block, "color_out")
for name in extras:
    min(groups, key=len).append(name)

m6_tracks = pins.tracks(block, "M6")
columns = int(setting("HOP_COLUMNS"))
m5_free = [t for t in pins.tracks(block, "M5")
           if units.dbu_of(bitmap_channel[0] + 1.0) <= t <= units.dbu_of(bitmap_channel[1] - 1.0)
           and not any(low <= t <= high for low, high in keepout)]
middle = len(m5_free) // 2
if middle < 2 * columns:
    raise SystemExit("error: the bitmap channel has too few free M5 tracks for the hop pins")
out_columns = m5_free[middle - 2 * columns:middle:2]
in_columns = m5_free[middle + 1:middle + 1 + 2 * columns:2]
hop_rows = 0
for index, (west, _) in enumerate(stack):
    low, high = west.getBBox().yMin(), west.getBBox().yMax()
    rows = [t for t in m6_tracks if low + 200 <= t <= high - 200]
    group = groups[index]
    if len(group) > len(rows):
        raise SystemExit("error: too few M6 tracks over a bitmap pair for its hop bits")
    hop_rows += len(rows)
    for position, out_name in enumerate(group):
        y = rows[position * len(rows) // len(group)]
        in_name = out_name.replace("_out", "_in")
        column = position % columns
        pins.pin_at(block, units, out_name, "M5", out_columns[column], y, 0.024, 0.096)
        pins.pin_at(block, units, in_name, "M5", in_columns[column], y, 0.024, 0.096)

unplaced = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
if unplaced:
    raise SystemExit("error: ports without a pin: " + " ".join(unplaced[:10]))

# Summary
hop_bits = len(hop_out) + len(extras)
lines = [
    f"outline          die {die_w:.3f} x {die_h:.3f} um, core {core_w:.3f} x {core_h:.3f} um",
    f"macros           {len(trie) + len(bitmaps) + len(banks)} SRAMs, {macro_area:.1f} um2",
    f"cells            {cell_area:.1f} um2 with scan flops ({flops} flops, {scan_extra:.1f} um2 for scan)",
    f"free core area   {free_area:.1f} um2 (core less macros)",
    f"utilization      {100 * achieved:.1f}% of the free core area (target {100 * utilization:.0f}%)",
    f"logic band       {logic_band:.2f} um between the trie row and the bitmap stack",
    f"pin channel      {channel:.2f} um between facing SRAMs, {hop_channel:.2f} um under the hop, "
    f"row halo {halo:.2f} um",
    f"hop              {hop_bits} bits on {hop_rows} M6 tracks over the bitmap channels "
    f"({100 * hop_bits / max(hop_rows, 1):.0f}% of them)",
]
if achieved < utilization - 0.005:
    lines.append(f"note             the SRAM packing alone holds utilization at {100 * achieved:.1f}%: "
                 f"the stack and trie row fix the outline at a logic band of {logic_band_min:.1f} um")
with open(os.path.join(reports, "floorplan.txt"), "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))

design.writeDb(setting("OUTPUT"))
