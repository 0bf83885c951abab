# Top floorplan

import math
import os

import odb
from openroad import Design, Tech

import pins

# Key bits [low + 15 : low] of each tile's chunk, tile 0 first
CHUNK_LOW = [112, 128, 80, 96, 64, 48, 32, 16]

ROW = 0.27
M4_OFFSET, M4_PITCH = 0.012, 0.048
M5_OFFSET, M5_PITCH = 0.012, 0.048
# Tiles step by a multiple of both the M3 and the M5 pitch, so that the tile's
# edge pins on either layer fall on the top's tracks
TILE_STEP = 0.144
# The south band is a multiple of the M4 and M6 pitches and of the row height,
# whose span the M2 track pattern repeats, so that the tile's side pins and hop
# pins fall on the top's tracks. Bands on the M6 pitch alone (34.816 um) and on
# 0.576 um (35.136 um) left walk pins off the top's M4 and M2 tracks, and the
# top's router found no access point for them (DRT-0073).
TRACK_STEP_Y = 8.64

# Read the views and the netlist
tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
for lef in os.environ["SC_LEFS"].split() + [os.environ["TILE_LEF"]]:
    tech.readLef(lef)
design = Design(tech)
design.evalTclString("suppress_message STA 1212")
for lib in os.environ["SS_LIBS"].split() + [os.environ["TILE_LIB"]]:
    design.evalTclString(f"read_liberty {lib}")
design.readVerilog(os.environ["TOP_NETLIST"])
design.link("chambray_pce")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def on_track(microns, offset, pitch):
    return offset + round((microns - offset) / pitch) * pitch


# Find the tiles and order them by name, tile 0 west
tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "pce_tile"]
tiles.sort(key=lambda inst: int(inst.getName().rsplit("_", 1)[-1]))
assert len(tiles) == 8, f"expected 8 tiles, found {len(tiles)}"
tile_width = tiles[0].getMaster().getWidth() / dbu
tile_height = tiles[0].getMaster().getHeight() / dbu

# Size the die. Tiles sit on the M3 and M5 pitches in x and on the M6 pitch and the
# row height in y, so that their pins stay on tracks. The ends take the width that
# the aspect ratio asks for at the bands' minimum height. Where the row of tiles is
# too wide for that, the ends take their minimum and the bands grow instead.
pitch = TILE_STEP * math.ceil((tile_width + float(os.environ["TOP_CHANNEL_UM"])) / TILE_STEP)
channel = pitch - tile_width
aspect = float(os.environ["TOP_ASPECT"])
row_width = 8 * tile_width + 7 * channel
end_min = float(os.environ["TOP_END_MIN_UM"])
bands_min = float(os.environ["TOP_SOUTH_BAND_UM"]) + float(os.environ["TOP_NORTH_BAND_UM"])
end_width = TILE_STEP * round((aspect * (tile_height + bands_min) - row_width) / 2 / TILE_STEP)
end_width = max(end_width, TILE_STEP * math.ceil(end_min / TILE_STEP))
die_width = row_width + 2 * end_width
bands = max(bands_min, die_width / aspect - tile_height)
south_share = float(os.environ["TOP_SOUTH_BAND_UM"]) / bands_min
south_band = TRACK_STEP_Y * max(math.ceil(float(os.environ["TOP_SOUTH_BAND_UM"]) / TRACK_STEP_Y),
                                round(bands * south_share / TRACK_STEP_Y))
die_height = ROW * math.ceil((tile_height + bands) / ROW)
north_band = die_height - tile_height - south_band
assert 4.9 <= die_width / die_height <= 5.1, f"aspect ratio {die_width / die_height:.3f} is off"
print(f"Die {die_width:.3f} x {die_height:.3f} um, aspect {die_width / die_height:.3f}")
print(f"Tiles {tile_width:.3f} x {tile_height:.3f} um, channels {channel:.3f} um, "
      f"ends {end_width:.3f} um, bands {south_band:.3f} um south and {north_band:.3f} um north")

# Keep the rows two sites in from the die, so the outer rails stay inside it
margin = 2 * ROW
design.evalTclString(f"initialize_floorplan -die_area {{0 0 {die_width} {die_height}}} "
                     f"-core_area {{{margin} {margin} {die_width - margin} {die_height - margin}}} "
                     "-site asap7sc7p5t")
design.evalTclString(f"source {os.environ['PLATFORM_DIR']}/openRoad/make_tracks.tcl")

# Place the row of tiles, all R0, so every hop pin pair shares one M6 track
for position, tile in enumerate(tiles):
    x = end_width + position * pitch
    tile.setOrient("R0")
    tile.setLocation(to_dbu(x), to_dbu(south_band))
    tile.setPlacementStatus("FIRM")
    print(f"{tile.getName()}: tile {position} at ({x:.3f}, {south_band:.3f})")

# Check the hop: tile p's isect_in pins level with tile p+1's isect_out pins
for west, east in zip(tiles, tiles[1:]):
    for west_pin in west.getITerms():
        name = west_pin.getMTerm().getName()
        if not name.startswith(("isect_in", "color_in")):
            continue
        east_pin = east.findITerm(name.replace("_in", "_out", 1))
        assert west_pin.getBBox().yMin() == east_pin.getBBox().yMin(), f"{name} of {west.getName()} is off its track"
print("Hop pins aligned between all neighbouring tiles")

# Keep a site free for the clock root and for each leaf buffer above a tile's clk pin
sites = [die_width / 2]
for tile in tiles:
    box = tile.findITerm("clk").getBBox()
    sites.append((box.xMin() + box.xMax()) / 2 / dbu)
site_bottom = die_height - north_band + 2.16
for x in sites:
    odb.dbBlockage_create(block, to_dbu(x - 2.16), to_dbu(site_bottom), to_dbu(x + 2.16), to_dbu(site_bottom + 1.08))
print(f"Kept {len(sites)} clock buffer sites free")


# Pins
used = {"M4": set(), "M5": set()}


def place_pin(name, side, along):
    # Put port NAME on edge SIDE at ALONG um, moving on to the next free track if taken
    layer = "M5" if side in ("north", "south") else "M4"
    offset, step = (M5_OFFSET, M5_PITCH) if layer == "M5" else (M4_OFFSET, M4_PITCH)
    track = on_track(along, offset, step)
    while round(track / step) in used[layer]:
        track += 4 * step
    for near in range(-3, 4):
        used[layer].add(round(track / step) + near)
    half_width, depth = 0.012, 0.192
    if side == "north":
        box = (track - half_width, die_height - depth, track + half_width, die_height)
    elif side == "south":
        box = (track - half_width, 0.0, track + half_width, depth)
    else:
        box = (0.0, track - half_width, depth, track + half_width)
    pins.add_pin(block, name, layer, *[to_dbu(value) for value in box])


def place_row(names, side, start, spacing):
    for index, name in enumerate(names):
        place_pin(name, side, start + index * spacing)


def bus(name, high, low):
    return [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]


# Clock and core reset at the middle of the north edge
place_pin("clk", "north", die_width / 2)
place_pin("rst_n", "north", die_width / 2 + 1.0)

# Each tile's key chunk straight above that tile's chunk pins
for position, tile in enumerate(tiles):
    for bit in range(16):
        box = tile.findITerm(f"chunk[{bit}]").getBBox()
        place_pin(f"key_data[{CHUNK_LOW[position] + bit}]", "north", (box.xMin() + box.xMax()) / 2 / dbu)

# Key handshake and handle at the east end
east_end = die_width - end_width
place_row(["key_valid", "key_ready"] + bus("key_data", 15, 0), "north", east_end + 1.0, 4 * M5_PITCH)

# Results on the south edge near the south-east corner
place_row(["result_valid", "result_ready"] + bus("result_data", 34, 0), "south", east_end + 1.0, 4 * M5_PITCH)

# Register port, management clock and reset, then test, down the west edge
west = (["mgmt_clk", "mgmt_rst_n", "reg_req", "reg_write", "reg_ack"] + bus("reg_addr", 15, 0)
        + bus("reg_wdata", 31, 0) + bus("reg_rdata", 31, 0) + ["test_mode", "scan_en"])
place_row(west, "west", die_height - 4.0 - (len(west) - 1) * 4 * M4_PITCH, 4 * M4_PITCH)
scan = []
for chain in range(36):
    scan += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
place_row(scan, "west", 4.0, 4 * M4_PITCH)

unplaced = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
assert not unplaced, f"ports without a pin: {unplaced}"
print(f"Placed {len(block.getBTerms())} pins")

design.writeDb(os.environ["TOP_OUT"])
