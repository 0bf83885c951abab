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
level_gap = float(setting("LEVEL_GAP"))
margin = float(setting("CORE_MARGIN"))
trie_w, trie_h = (units.um_of(v) for v in macros.macro_size(block, "fakeram_256x64"))
bitmap_w, bitmap_h = (units.um_of(v) for v in macros.macro_size(block, "fakeram7_64x256"))
bank_w, bank_h = (units.um_of(v) for v in macros.macro_size(block, "fakeram_256x128"))
if len(bitmaps) != 4:
    raise SystemExit(f"error: the floorplan holds two levels of two bitmap SRAMs, not {len(bitmaps)}")

# M5 strap pairs of the power grid: VSS centred at the offset, VDD east of it
strap_width = float(setting("STRAP_WIDTH"))
strap_spacing = float(setting("STRAP_SPACING"))
strap_pitch = float(setting("STRAP_PITCH"))
strap_offset = float(setting("STRAP_OFFSET"))
strap_span = 2 * strap_width + strap_spacing

# Widen or narrow the hop channel by up to half a strap pitch, so that the
# bank's pin channel is centred on a strap pair and its short rows reach the grid
bank_centre = 2 * bitmap_w + hop_channel + channel / 2
pair_middle = strap_offset - strap_width / 2 + strap_span / 2
shift = (pair_middle - bank_centre) % strap_pitch
if shift > strap_pitch / 2:
    shift -= strap_pitch
hop_channel += shift
bank_centre += shift

# Outline: the stack of two bitmap levels with the bank beside it, the trie row
# above both. The west bitmaps, the bank and trie level 0 stand on the core's
# side edges, since a row beside them would reach no strap.
stack_h = 2 * bitmap_h + level_gap
core_w = bank_centre + channel / 2 + bank_w
core_w = math.ceil(core_w / 0.432) * 0.432
fixed_h = edge_ns + stack_h + trie_h + edge_ns
free_needed = cell_area / utilization
logic_band = max(logic_band_min, (free_needed + macro_area) / core_w - fixed_h)
row = 0.270
core_h = math.ceil((fixed_h + logic_band) / row) * row
logic_band = core_h - fixed_h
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
# A macro flipped north to south has its lowest pin centre at its height less
# pin_centre, which is half a track off for the bitmap SRAM's 46.8 um
flipped_grid = (x0, 0.054, 0.048, units.um_of(m4_tracks[0]) - (bitmap_h - pin_centre))

straps = []
x = x0 + strap_offset
while x < x1:
    straps.append(x - strap_width / 2)
    x += strap_pitch

# Bitmap levels, both facing the hop channel. Level 1 is flipped (MX), so that
# the two levels' read data pins lie at the stack's bottom and top edges and
# their write data and address pins meet at its middle.
level_orients = [("MY", "R0"), ("R180", "MX")]
stack = []
y = y0 + edge_ns
for level in range(2):
    west, east = bitmaps[2 * level], bitmaps[2 * level + 1]
    west_orient, east_orient = level_orients[level]
    level_grid = flipped_grid if level == 1 else grid
    macros.place(west, x0, y, west_orient, units, *level_grid)
    east_x = units.um_of(west.getBBox().xMax()) + hop_channel
    macros.place(east, east_x, y, east_orient, units, *level_grid)
    stack.append((west, east))
    y += bitmap_h + level_gap
stack_top = units.um_of(stack[-1][0].getBBox().yMax())
bitmap_channel = (units.um_of(stack[0][0].getBBox().xMax()),
                  units.um_of(stack[0][1].getBBox().xMin()))
stack_east = units.um_of(stack[0][1].getBBox().xMax())

# Bank on the south band east of the stack, its pins facing the stack's back
macros.place(bank, x0 + bank_centre + channel / 2, y0 + edge_ns, "R0", units, *grid)

# Trie row under the north band. Levels 3 and 2 face the hop channel, where
# level 3's color meets the bitmap addresses; levels 1 and 0 face a channel
# at the east edge, where the walk enters.
trie_y = y1 - edge_ns - trie_h
macros.place(levels[3], bitmap_channel[0] - trie_w, trie_y, "MY", units, *grid)
macros.place(levels[2], bitmap_channel[1], trie_y, "R0", units, *grid)
macros.place(levels[1], units.um_of(levels[2].getBBox().xMax()) + 0.054, trie_y, "MY", units, *grid)
macros.place(levels[0], x1 - trie_w, trie_y, "R0", units, *grid)
trie_channel = units.um_of(levels[0].getBBox().xMin()) - units.um_of(levels[1].getBBox().xMax())
row_low = units.um_of(levels[1].getBBox().xMax()) + halo
row_high = units.um_of(levels[0].getBBox().xMin()) - halo
if not any(row_low <= left and left + strap_span <= row_high for left in straps):
    raise SystemExit(f"error: no strap pair crosses the {trie_channel:.2f} um channel between trie levels 1 and 0")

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

# Cut the rows of the edge bands under and over the SRAMs. A row left there
# took cells far from their logic: in run D9, 340 hold buffers of the bank's
# inputs lay along the row under the bank, and the router left 149 violations there.
edge_cuts = 0
for row_obj in list(block.getRows()):
    box = row_obj.getBBox()
    spans = []
    for inst in trie + bitmaps + banks:
        macro_box = inst.getBBox()
        below = (box.yMax() <= macro_box.yMin() and box.yMin() - core.yMin() < units.dbu_of(edge_ns)
                 and macro_box.yMin() - box.yMax() < units.dbu_of(edge_ns))
        above = (box.yMin() >= macro_box.yMax() and core.yMax() - box.yMax() < units.dbu_of(edge_ns)
                 and box.yMin() - macro_box.yMax() < units.dbu_of(edge_ns))
        if (below or above) and macro_box.xMin() < box.xMax() and macro_box.xMax() > box.xMin():
            spans.append((macro_box.xMin() - units.dbu_of(halo), macro_box.xMax() + units.dbu_of(halo)))
    if not spans:
        continue
    site = row_obj.getSite()
    pitch = row_obj.getSpacing()
    origin_x, origin_y = row_obj.getOrigin()
    pieces = []
    low = box.xMin()
    for span_low, span_high in sorted(spans):
        pieces.append((low, span_low))
        low = max(low, span_high)
    pieces.append((low, box.xMax()))
    name = row_obj.getName()
    orient = row_obj.getOrient()
    direction = row_obj.getDirection()
    odb.dbRow_destroy(row_obj)
    for index, (piece_low, piece_high) in enumerate(pieces):
        first = -(-(piece_low - origin_x) // pitch)
        last = (piece_high - origin_x) // pitch
        if last - first < 1:
            continue
        odb.dbRow_create(block, f"{name}_edge_{index}", site, origin_x + first * pitch, origin_y,
                         orient, direction, last - first, pitch)
    edge_cuts += 1
print(f"rows: cut {edge_cuts} edge rows under and over the SRAMs")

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

# North edge: configuration west of the clock over the hop channel, chunk and
# strap inputs in the channel between trie levels 1 and 0, where the walk starts
span = units.dbu_of(2.0)
north_east = pins.bus(block, "chunk_valid") + pins.bus(block, "chunk") + pins.bus(block, "tile_id")
north_west = []
for base in ("cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata"):
    north_west += pins.bus(block, base)
keepouts["M5"] = keepout + [(clk_x - span, clk_x + span)]
pins.edge_pins(block, units, north_west, "north", ["M3", "M5"],
               units.dbu_of(bitmap_channel[0] + halo), clk_x - span, keepouts)
pins.edge_pins(block, units, north_east, "north", ["M3", "M5"],
               levels[1].getBBox().xMax() + units.dbu_of(halo),
               levels[0].getBBox().xMin() - units.dbu_of(halo), keepouts)

# Walk hand-off at the same heights on both side edges, in the band under the trie row
walk_low = units.dbu_of(stack_top + halo)
walk_high = units.dbu_of(trie_y - halo)
walk_in = pins.bus(block, "walk_in_active") + pins.bus(block, "walk_in_node") \
    + pins.bus(block, "walk_in_color")
walk_out = pins.bus(block, "walk_out_active") + pins.bus(block, "walk_out_node") \
    + pins.bus(block, "walk_out_color")
pins.edge_pins(block, units, walk_in, "east", ["M4", "M2"], walk_low, walk_high)
pins.edge_pins(block, units, walk_out, "west", ["M4", "M2"], walk_low, walk_high)

# South edge: test and reset under the hop channel, probes and bank results
# under the bank's pin channel
south_west = pins.bus(block, "scan_in") + pins.bus(block, "scan_out") \
    + pins.bus(block, "scan_en") + pins.bus(block, "rst_n")
south_east = []
for base in ("probe_valid", "probe_bucket", "probe_group", "probe_colors",
             "bank_valid", "bank_hit", "bank_rule", "bank_action"):
    south_east += pins.bus(block, base)
pins.edge_pins(block, units, south_west, "south", ["M3", "M5"],
               units.dbu_of(bitmap_channel[0] + halo), units.dbu_of(bitmap_channel[1] - halo), keepouts)
pins.edge_pins(block, units, south_east, "south", ["M3", "M5"],
               units.dbu_of(stack_east + halo), bank.getBBox().xMin() - units.dbu_of(halo), keepouts)

# Intersection hop: M5 squares over the hop channel, each bit's input east
# of its output on one M6 track. Level 0's bits take rows below the tile's
# middle and level 1's rows above it, each spread evenly over its span in the
# order of its read data pins. Rows stay out of gaps at the top's M8 strap
# pitch, one of them on the middle, so that the top's via stacks can feed the
# tile's straps along their whole length.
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

gap = float(setting("HOP_GAP"))
gap_pitch = float(setting("HOP_GAP_PITCH"))
middle_y = (y0 + y1) / 2
gaps = [middle_y + k * gap_pitch for k in range(-int(y1 / gap_pitch) - 1, int(y1 / gap_pitch) + 2)]
gaps = [centre for centre in gaps if y0 < centre < y1]
spans = [(y0 + 1.0, middle_y - gap / 2), (middle_y + gap / 2, y1 - 1.0)]
blocks = []
for index, group in enumerate(groups):
    low, high = spans[index]
    free = [t for t in m6_tracks if units.dbu_of(low) <= t <= units.dbu_of(high)
            and all(abs(units.um_of(t) - centre) > gap / 2 for centre in gaps)]
    if len(group) > len(free):
        raise SystemExit(f"error: {len(group)} hop bits of level {index} and only {len(free)} M6 tracks")
    last = len(group) - 1
    rows = [free[round(k * (len(free) - 1) / last)] for k in range(len(group))]
    for position, out_name in enumerate(group):
        in_name = out_name.replace("_out", "_in")
        column = position % columns
        pins.pin_at(block, units, out_name, "M5", out_columns[column], rows[position], 0.024, 0.096)
        pins.pin_at(block, units, in_name, "M5", in_columns[column], rows[position], 0.024, 0.096)
    crossing = max(sum(1 for name, row in zip(group, rows) if (owner[name][1] < cut) != (row < cut))
                   for cut in rows)
    blocks.append((index, len(group), units.um_of(rows[0]), units.um_of(rows[-1]), crossing,
                   100 * len(group) / len(free)))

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
    f"channels         {trie_channel:.2f} um between trie levels 1 and 0, "
    f"{units.um_of(bank.getBBox().xMin()) - stack_east:.2f} um between the stack and the bank",
    f"pin channel      {channel:.2f} um between facing SRAMs, {hop_channel:.2f} um under the hop, "
    f"row halo {halo:.2f} um, {level_gap:.2f} um between bitmap levels",
    f"hop              {hop_bits} bits on M6 tracks over the hop channel, outside {len(gaps)} gaps of "
    f"{gap:.1f} um every {gap_pitch:.1f} um from the middle ({middle_y:.2f} um)",
]
for index, bits, low, high, crossing, share in blocks:
    lines.append(f"hop level {index}      {bits} bits at y {low:.2f} to {high:.2f} um on {share:.0f}% of "
                 f"the tracks, at most {crossing} hop nets across a row")
if achieved < utilization - 0.005:
    lines.append(f"note             the SRAM packing alone holds utilization at {100 * achieved:.1f}%: "
                 f"the stack and trie row fix the outline at a logic band of {logic_band_min:.1f} um")
with open(os.path.join(reports, "floorplan.txt"), "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))

design.writeDb(setting("OUTPUT"))
