# Tile floorplan
import math
import os

import odb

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
margin = float(setting("CORE_MARGIN"))
trie_w, trie_h = (units.um_of(v) for v in macros.macro_size(block, "fakeram_256x64"))
bitmap_w, bitmap_h = (units.um_of(v) for v in macros.macro_size(block, "fakeram7_64x256"))
bank_w, bank_h = (units.um_of(v) for v in macros.macro_size(block, "fakeram_256x128"))

bitmap_pairs = math.ceil(len(bitmaps) / 2)
stack_w = 2 * bitmap_w + hop_channel
trie_pair_w = 2 * trie_w + channel
# The bank may move up to one strap pitch east to centre its channel on a strap pair
packing_w = max(halo + stack_w + channel + float(setting("STRAP_PITCH")) + bank_w + halo,
                2 * halo + 2 * trie_pair_w + 2 * halo)
level_gap = float(setting("LEVEL_GAP"))
stack_h = max(bitmap_pairs * bitmap_h + (bitmap_pairs - 1) * level_gap, bank_h)
fixed_h = edge_ns + stack_h + trie_h + edge_ns

# Grow the band between the trie row and the bitmap stack until the cells fit
free_needed = cell_area / utilization
logic_band = max(logic_band_min, (free_needed + macro_area) / packing_w - fixed_h)
row = 0.270
core_h = math.ceil((fixed_h + logic_band) / row) * row
logic_band = core_h - fixed_h

core_w = packing_w
core_w = math.ceil(core_w / 0.432) * 0.432
free_area = core_w * core_h - macro_area
achieved = cell_area / free_area

# Outline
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

# M5 strap pairs of the power grid: VSS centred at the offset, VDD east of it
strap_width = float(setting("STRAP_WIDTH"))
strap_spacing = float(setting("STRAP_SPACING"))
strap_pitch = float(setting("STRAP_PITCH"))
strap_offset = float(setting("STRAP_OFFSET"))
strap_span = 2 * strap_width + strap_spacing
straps = []
x = x0 + strap_offset
while x < x1:
    straps.append(x - strap_width / 2)
    x += strap_pitch


# Centre a pin channel on a strap pair, so that the short rows in it reach the grid
def channel_on_strap(centre, low=None, high=None):
    middles = [left + strap_span / 2 for left in straps]
    middles = [m for m in middles if (low is None or m >= low) and (high is None or m <= high)]
    if not middles:
        raise SystemExit(f"error: no M5 strap pair for a pin channel near {centre:.2f} um")
    return min(middles, key=lambda m: abs(m - centre))


# Bitmap pairs, stacked from the south band up, channels one above the other.
# The fifth bitmap is mirrored on the west side, facing the same channel.
# The gaps between levels hold the cells of the hop bits whose M6 rows lie
# below a level's read data pins.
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
    y += bitmap_h + level_gap
stack_top = units.um_of(stack[-1][0].getBBox().yMax())
bitmap_channel = (units.um_of(stack[0][0].getBBox().xMax()),
                  units.um_of(stack[0][0].getBBox().xMax()) + hop_channel)
stack_east = bitmap_channel[1] + bitmap_w

# Bank beside the stack on the south band, its pins facing the stack's back
bank_channel = channel_on_strap(stack_east + channel / 2, low=stack_east + channel / 2)
macros.place(bank, bank_channel + channel / 2, y0 + edge_ns, "R0", units, *grid)

# Trie row under the north band. Levels 3 and 2 face a channel over the hop
# channel, where level 3's color meets the bitmap addresses; levels 1 and 0
# face one near the east edge, where the walk enters.
trie_y = y1 - edge_ns - trie_h
west_channel = channel_on_strap(sum(bitmap_channel) / 2)
macros.facing_pair(levels[3], levels[2], west_channel - channel / 2 - trie_w, trie_y,
                   channel, units, grid)
east_limit = x1 - halo - trie_w - channel / 2
east_channel = channel_on_strap(east_limit, high=east_limit)
macros.facing_pair(levels[1], levels[0], east_channel - channel / 2 - trie_w, trie_y,
                   channel, units, grid)

problems = macros.check_macros(block)
if problems:
    raise SystemExit("error: illegal macro placement:\n  " + "\n  ".join(problems))

# Cut rows around the macros, and block the halos, which global placement
# would otherwise fill before legalization
design.evalTclString(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")
for inst in trie + bitmaps + banks:
    box = inst.getBBox()
    odb.dbBlockage_create(block, box.xMin() - units.dbu_of(halo), box.yMin() - units.dbu_of(halo),
                          box.xMax() + units.dbu_of(halo), box.yMax() + units.dbu_of(halo))

# Remove row pieces that no whole strap pair crosses, such as the slivers
# beside the SRAMs: their rails would reach no strap.
removed = 0
for row_obj in list(block.getRows()):
    box = row_obj.getBBox()
    low = units.um_of(box.xMin())
    high = units.um_of(box.xMax())
    if not any(low <= left and left + strap_span <= high for left in straps):
        odb.dbRow_destroy(row_obj)
        removed += 1
print(f"rows: removed {removed} pieces that no strap pair crosses")

# Keep pins clear of the straps. The grid generator cuts a strap round any
# pin closer than its own clearance, which broke VSS in the hop channel.
clearance = float(setting("STRAP_PIN_CLEARANCE"))
keepout = [(units.dbu_of(left - clearance), units.dbu_of(left + strap_span + clearance))
           for left in straps]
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

# Intersection hop: M5 squares over the bitmap channel, each bit's input
# east of its output on one M6 track. A level's bits take a block of
# adjacent M6 tracks centred on its read data pins, in the order of those
# pins, so that few hop nets run the channel's length beside the write data.
hop_out = pins.bus(block, "isect_out")
owner = {}
for index, (west, east) in enumerate(stack):
    for inst in (west, east):
        if inst is None:
            continue
        for iterm in inst.getITerms():
            name = iterm.getMTerm().getName()
            if name.startswith("rd_out[") and iterm.getNet() is not None:
                box = iterm.getBBox()
                for port in trace.fanout_ports(iterm):
                    owner[port] = (index, (box.yMin() + box.yMax()) // 2)
untraced = [name for name in hop_out if name not in owner]
if untraced:
    print(f"note: {len(untraced)} intersection bits not traced to a bitmap SRAM; placed by index")
for position, name in enumerate(hop_out):
    index = min(position * len(stack) // len(hop_out), len(stack) - 1)
    owner.setdefault(name, (index, stack[index][0].getBBox().yMin()))

groups = [[] for _ in stack]
for name in hop_out:
    groups[owner[name][0]].append(name)
for group in groups:
    group.sort(key=lambda name: (owner[name][1], name))
extras = pins.bus(block, "isect_out_valid") + pins.bus(block, "color_out")
smallest = min(groups, key=len)
for name in extras:
    owner[name] = (groups.index(smallest), owner[smallest[-1]][1])
    smallest.append(name)

m6_tracks = pins.tracks(block, "M6")
columns = int(setting("HOP_COLUMNS"))
m5_free = [t for t in pins.tracks(block, "M5")
           if units.dbu_of(bitmap_channel[0] + 1.0) <= t <= units.dbu_of(bitmap_channel[1] - 1.0)
           and not any(low <= t <= high for low, high in keepout)]
middle = len(m5_free) // 2
if middle < 2 * columns:
    raise SystemExit("error: the bitmap channel has too few free M5 tracks for the hop pins")
# Spread the columns over the whole channel, each input column just east of
# its output column. Columns on neighbouring tracks left the pins no room to
# escape on M4. With the inputs in the channel's east half, their buffers
# crowded the east SRAMs' pin walls (8,443 router violations after iteration
# 3, against 5,260 with the columns interleaved).
slots = [m5_free[(2 * k + 1) * len(m5_free) // (4 * columns)] for k in range(2 * columns)]
out_columns = slots[0::2]
in_columns = slots[1::2]
print("hop columns out", [round(units.um_of(t), 2) for t in out_columns],
      "in", [round(units.um_of(t), 2) for t in in_columns])

# Centre each level's block on the median of its read data pins, above the
# block of the level below
floor = units.dbu_of(y0 + 1.0)
ceiling = units.dbu_of(stack_top)
blocks = []
for index, group in enumerate(groups):
    free = [t for t in m6_tracks if floor <= t <= ceiling]
    if len(group) > len(free):
        raise SystemExit("error: too few M6 tracks over the bitmap channel for the hop bits")
    centre = owner[group[len(group) // 2]][1]
    nearest = min(range(len(free)), key=lambda k: abs(free[k] - centre))
    first = min(max(nearest - len(group) // 2, 0), len(free) - len(group))
    rows = free[first:first + len(group)]
    for position, out_name in enumerate(group):
        in_name = out_name.replace("_out", "_in")
        column = position % columns
        pins.pin_at(block, units, out_name, "M5", out_columns[column], rows[position], 0.024, 0.096)
        pins.pin_at(block, units, in_name, "M5", in_columns[column], rows[position], 0.024, 0.096)
    crossing = max(sum(1 for name, row in zip(group, rows) if (owner[name][1] < cut) != (row < cut))
                   for cut in rows)
    blocks.append((index, len(group), units.um_of(rows[0]), units.um_of(rows[-1]), crossing))
    floor = rows[-1] + 1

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
    f"row halo {halo:.2f} um, {level_gap:.2f} um between bitmap levels",
    f"hop              {hop_bits} bits on adjacent M6 tracks over the bitmap channel",
]
for index, bits, low, high, crossing in blocks:
    lines.append(f"hop level {index}      {bits} bits at y {low:.2f} to {high:.2f} um, "
                 f"at most {crossing} hop nets across a row")
if achieved < utilization - 0.005:
    lines.append(f"note             the SRAM packing alone holds utilization at {100 * achieved:.1f}%: "
                 f"the stack and trie row fix the outline at a logic band of {logic_band_min:.1f} um")
with open(os.path.join(reports, "floorplan.txt"), "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))

design.writeDb(setting("OUTPUT"))
