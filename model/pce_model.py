#!/usr/bin/env python3
# chambray-pce reference model

import argparse
import random
import sys

GROUPS = 1024
CREDITS = 40
SEED_BITS = 56
TILES = 8
BITMAP_SRAMS = GROUPS // 256
LATENCY = 33

if GROUPS % 256 or not 768 <= GROUPS <= 1280:
    raise ValueError(f"GROUPS must be a multiple of 256 from 768 to 1280, not {GROUPS}")

CHUNK_LSB = {7: 16, 6: 32, 5: 48, 4: 64, 3: 96, 2: 80, 1: 128, 0: 112}
FIELD_START = (7, 6, 5, 4, 3, 1)
FIELD_END = (7, 6, 5, 4, 2, 0)
COLOR_SLOT = {7: 5, 6: 4, 5: 3, 4: 2, 2: 1, 0: 0}
HANDOFF = ((3, 2), (1, 0))

TABLE_BITMAP = 4
TABLE_BANK = 8
TABLE_BITMAP_HIGH = 9
BITMAP_TABLES = (4, 5, 6, 7, TABLE_BITMAP_HIGH)[:BITMAP_SRAMS]
TABLES = (0, 1, 2, 3) + BITMAP_TABLES + (TABLE_BANK,)
OP_WRITE = 0
OP_READ = 1
OP_CLEAR = 2
OP_NONE = 3

ADDR_CONTROL = 0x0000
ADDR_STATUS = 0x0001
ADDR_SEED0_LOW = 0x0002
ADDR_SEED0_HIGH = 0x0003
ADDR_SEED1_LOW = 0x0004
ADDR_SEED1_HIGH = 0x0005
ADDR_GROUPS = 0x0006
BROADCAST = 0x1000
OFFSET_STAGE = 0x00
OFFSET_ROOT = 0x08
OFFSET_COMMAND = 0x09

MASK32 = 0xFFFFFFFF
MASK47 = (1 << 47) - 1
MASK56 = (1 << SEED_BITS) - 1


def tile_base(tile):
    return 0x2000 + 0x100 * tile


def command(op, table=0, word=0):
    return (op << 30) | (table << 8) | word


def table_lanes(table):
    if table < TABLE_BITMAP:
        return 2
    if table == TABLE_BANK:
        return 4
    return 8


def bitmap_sram(table):
    return BITMAP_TABLES.index(table) if table in BITMAP_TABLES else None


def chunk_of(key, tile):
    return (key >> CHUNK_LSB[tile]) & 0xFFFF


def handle_of(key):
    return key & 0xFFFF


def parity(value):
    return value.bit_count() & 1


def toeplitz(hash_key, seed):
    index = 0
    for bit in range(10):
        index |= parity(hash_key & (seed >> bit) & MASK47) << bit
    return index


def hash_key(group, colors):
    return ((group & 0x7FF) << 36) | (colors & ((1 << 36) - 1))


def trie_entry(child, node, color):
    return (child << 12) | ((node & 0x3F) << 6) | (color & 0x3F)


def bank_entry(group, colors, rule, action):
    return (1 << 63) | ((group & 0x7FF) << 52) | ((colors & ((1 << 36) - 1)) << 16) | ((rule & 0xFFF) << 4) | (action & 0xF)


def color_vector(slot_colors):
    """Six color slots from a {tile: color} map of the field-end tiles."""
    vector = 0
    for tile, color in slot_colors.items():
        vector |= (color & 0x3F) << (6 * COLOR_SLOT[tile])
    return vector


def result_word(handle, hit=0, hit_second=0, no_group=0, rule=0, action=0):
    return (handle << 19) | (hit << 18) | (hit_second << 17) | (no_group << 16) | (rule << 4) | action


def decode_result(word):
    return {
        "handle": word >> 19,
        "hit": (word >> 18) & 1,
        "hit_second": (word >> 17) & 1,
        "no_group": (word >> 16) & 1,
        "rule": (word >> 4) & 0xFFF,
        "action": word & 0xF,
    }


class Tables:
    """Table images, tile registers and top registers of one block."""

    def __init__(self):
        self.trie = [[[0] * 256 for _ in range(4)] for _ in range(TILES)]
        self.bitmap = [[[0] * 64 for _ in range(BITMAP_SRAMS)] for _ in range(TILES)]
        self.bank = [[0] * 256 for _ in range(TILES)]
        # Staging registers have no reset: -1 stands for an unknown lane.
        self.stage = [[-1] * 8 for _ in range(TILES)]
        self.root = [0] * TILES
        self.seed = [0, 0]
        self.enable = 0
        self.clear_refused = 0

    def copy(self):
        other = Tables()
        other.trie = [[list(level) for level in tile] for tile in self.trie]
        other.bitmap = [[list(sram) for sram in tile] for tile in self.bitmap]
        other.bank = [list(tile) for tile in self.bank]
        other.stage = [list(tile) for tile in self.stage]
        other.root = list(self.root)
        other.seed = list(self.seed)
        other.enable = self.enable
        other.clear_refused = self.clear_refused
        return other

    def core_reset(self):
        self.root = [0] * TILES
        self.seed = [0, 0]
        self.enable = 0
        self.clear_refused = 0

    # table words

    def word(self, tile, table, address):
        if table < TABLE_BITMAP:
            return self.trie[tile][table][address & 0xFF]
        if table in BITMAP_TABLES:
            return self.bitmap[tile][bitmap_sram(table)][address & 0x3F]
        if table == TABLE_BANK:
            return self.bank[tile][address & 0xFF]
        return None

    def set_word(self, tile, table, address, value):
        if table < TABLE_BITMAP:
            self.trie[tile][table][address & 0xFF] = value & ((1 << 64) - 1)
        elif table in BITMAP_TABLES:
            self.bitmap[tile][bitmap_sram(table)][address & 0x3F] = value & ((1 << 256) - 1)
        elif table == TABLE_BANK:
            self.bank[tile][address & 0xFF] = value & ((1 << 128) - 1)

    def table_words(self, table):
        return 64 if table in BITMAP_TABLES else 256

    def clear_tile(self, tile):
        for level in range(4):
            self.trie[tile][level] = [0] * 256
        for sram in range(BITMAP_SRAMS):
            self.bitmap[tile][sram] = [0] * 64
        self.bank[tile] = [0] * 256

    def stage_value(self, tile):
        value = 0
        for lane in range(8):
            if self.stage[tile][lane] < 0:
                raise ValueError(f"tile {tile} staging lane {lane} used before it was written")
            value |= self.stage[tile][lane] << (32 * lane)
        return value

    def set_stage_value(self, tile, value):
        for lane in range(8):
            self.stage[tile][lane] = (value >> (32 * lane)) & MASK32

    # register port

    def tile_command(self, tile, data):
        op = data >> 30
        table = (data >> 8) & 0xF
        address = data & 0xFF
        if op == OP_CLEAR:
            self.clear_tile(tile)
            return
        if table not in TABLES or op == OP_NONE:
            return
        if op == OP_WRITE:
            value = 0
            for lane in range(table_lanes(table)):
                if self.stage[tile][lane] < 0:
                    raise ValueError(f"tile {tile} staging lane {lane} used before it was written")
                value |= self.stage[tile][lane] << (32 * lane)
            self.set_word(tile, table, address, value)
        else:
            for lane in range(table_lanes(table)):
                self.stage[tile][lane] = (self.word(tile, table, address) >> (32 * lane)) & MASK32

    def tile_write(self, tile, offset, data):
        if offset < 8:
            self.stage[tile][offset] = data & MASK32
        elif offset == OFFSET_ROOT:
            self.root[tile] = data & 0x3F
        elif offset == OFFSET_COMMAND:
            self.tile_command(tile, data)

    def tile_read(self, tile, offset):
        if offset < 8:
            if self.stage[tile][offset] < 0:
                raise ValueError(f"tile {tile} staging lane {offset} read before it was written")
            return self.stage[tile][offset]
        if offset == OFFSET_ROOT:
            return self.root[tile]
        return 0

    def reg_write(self, address, data):
        data &= MASK32
        if address == ADDR_CONTROL:
            self.enable = data & 1
        elif address == ADDR_STATUS:
            if data & 2:
                self.clear_refused = 0
        elif address == ADDR_SEED0_LOW:
            self.seed[0] = (self.seed[0] & ~MASK32) | data
        elif address == ADDR_SEED0_HIGH:
            self.seed[0] = (self.seed[0] & MASK32) | ((data & 0xFFFFFF) << 32)
        elif address == ADDR_SEED1_LOW:
            self.seed[1] = (self.seed[1] & ~MASK32) | data
        elif address == ADDR_SEED1_HIGH:
            self.seed[1] = (self.seed[1] & MASK32) | ((data & 0xFFFFFF) << 32)
        elif BROADCAST <= address <= BROADCAST + 0xFF or 0x2000 <= address <= 0x27FF:
            offset = address & 0xFF
            tiles = range(TILES) if address < 0x2000 else [(address >> 8) & 7]
            if offset == OFFSET_COMMAND and (data >> 30) == OP_CLEAR and self.enable:
                self.clear_refused = 1
                return
            for tile in tiles:
                self.tile_write(tile, offset, data)

    def reg_read(self, address, idle=0):
        if address == ADDR_CONTROL:
            return self.enable
        if address == ADDR_STATUS:
            return (self.clear_refused << 1) | idle
        if address == ADDR_SEED0_LOW:
            return self.seed[0] & MASK32
        if address == ADDR_SEED0_HIGH:
            return self.seed[0] >> 32
        if address == ADDR_SEED1_LOW:
            return self.seed[1] & MASK32
        if address == ADDR_SEED1_HIGH:
            return self.seed[1] >> 32
        if address == ADDR_GROUPS:
            return GROUPS
        if 0x2000 <= address <= 0x27FF:
            return self.tile_read((address >> 8) & 7, address & 0xFF)
        return 0

    # lookup

    def walk(self, tile, chunk, node):
        """Return (active, node, color) driven west by the tile."""
        for level in range(4):
            nibble = (chunk >> (12 - 4 * level)) & 0xF
            word = self.trie[tile][level][(node << 2) | (nibble >> 2)]
            entry = (word >> (16 * (nibble & 3))) & 0xFFFF
            child = (entry >> 12) & 1
            child_node = (entry >> 6) & 0x3F
            color = entry & 0x3F
            if child and level < 3:
                node = child_node
                continue
            return (child if level == 3 else 0, child_node, color)
        raise AssertionError("unreachable")

    def colors(self, key):
        out = {}
        for tile in FIELD_START:
            out[tile] = self.walk(tile, chunk_of(key, tile), self.root[tile])
        for east, west in HANDOFF:
            active, node, color = out[east]
            if active:
                out[west] = self.walk(west, chunk_of(key, west), node)
            else:
                out[west] = (0, node, color)
        return {tile: out[tile][2] for tile in FIELD_END}

    def intersection(self, slot_colors):
        vector = (1 << GROUPS) - 1
        for tile in FIELD_END:
            color = slot_colors[tile]
            bits = 0
            for sram in range(BITMAP_SRAMS):
                bits |= self.bitmap[tile][sram][color] << (256 * sram)
            vector &= bits
        return vector

    def probe(self, tile, bucket, group, colors):
        word = self.bank[tile][bucket]
        for entry in (word & ((1 << 64) - 1), word >> 64):
            if entry >> 63 and ((entry >> 52) & 0x7FF) == group and ((entry >> 16) & ((1 << 36) - 1)) == colors:
                return ((entry >> 4) & 0xFFF, entry & 0xF)
        return None

    def lookup(self, key, detail=False):
        slot_colors = self.colors(key)
        colors = color_vector(slot_colors)
        survivors = self.intersection(slot_colors)
        groups = []
        while survivors and len(groups) < 2:
            low = survivors & -survivors
            groups.append(low.bit_length() - 1)
            survivors ^= low
        info = {"colors": colors, "groups": groups, "probes": []}
        handle = handle_of(key)
        if not groups:
            word = result_word(handle, no_group=1)
            return (word, info) if detail else word
        found = None
        for order, group in enumerate(groups):
            index = toeplitz(hash_key(group, colors), self.seed[order])
            tile = 2 * (index & 3) + order
            bucket = index >> 2
            hit = self.probe(tile, bucket, group, colors)
            info["probes"].append((tile, bucket, hit is not None))
            if hit is not None and found is None:
                found = (order, hit)
        if found is None:
            word = result_word(handle)
        else:
            order, (rule, action) = found
            word = result_word(handle, hit=1, hit_second=order, rule=rule, action=action)
        return (word, info) if detail else word


# table builder


class TrieBuilder:
    """Leaf-pushed stride-4 tries for the fields of a rule set."""

    def __init__(self, tables, roots):
        self.tables = tables
        self.next_node = [[0] * 4 for _ in range(TILES)]
        for tile, node in roots.items():
            tables.root[tile] = node

    def allocate(self, tile, level):
        used = {self.tables.root[tile]} if level == 0 and tile in FIELD_START else set()
        while self.next_node[tile][level] in used:
            self.next_node[tile][level] += 1
        node = self.next_node[tile][level]
        if node > 63:
            raise ValueError(f"tile {tile} level {level} is out of nodes")
        self.next_node[tile][level] += 1
        return node

    def field(self, tiles, prefixes, default=0):
        """Build one field over its tiles (east tile first) from (value, length, color) prefixes."""
        width = 16 * len(tiles)
        for value, length, color in prefixes:
            if not 0 <= length <= width or value >> width:
                raise ValueError("bad prefix")
        self._node(tiles, 0, self.tables.root[tiles[0]], 0, default, prefixes, width)

    def _node(self, tiles, depth, node, prefix, default, prefixes, width):
        tile = tiles[depth // 4]
        level = depth % 4
        span = 4 * (depth + 1)
        entries = []
        for nibble in range(16):
            covered = (prefix << 4) | nibble
            color = default
            best = -1
            deeper = False
            for value, length, prefix_color in prefixes:
                if length > span:
                    deeper |= (value >> (width - span)) == covered
                elif length > best and (value >> (width - length)) == (covered >> (span - length)):
                    best = length
                    color = prefix_color
            child = 0
            child_node = 0
            if deeper:
                child = 1
                child_node = self.allocate(tiles[(depth + 1) // 4], (depth + 1) % 4)
                self._node(tiles, depth + 1, child_node, covered, default, prefixes, width)
            entries.append(trie_entry(child, child_node, color))
        for quarter in range(4):
            word = 0
            for lane in range(4):
                word |= entries[4 * quarter + lane] << (16 * lane)
            self.tables.trie[tile][level][(node << 2) | quarter] = word


def set_bitmap(tables, tile, color, groups):
    vector = 0
    for group in groups:
        vector |= 1 << group
    for sram in range(BITMAP_SRAMS):
        tables.bitmap[tile][sram][color] = (vector >> (256 * sram)) & ((1 << 256) - 1)


def bucket_of(pseudorule, seed, order):
    group, colors = pseudorule[0], pseudorule[1]
    index = toeplitz(hash_key(group, colors), seed)
    return 2 * (index & 3) + order, index >> 2


def place_half(pseudorules, seed, order):
    """Return {(tile, bucket): [pseudorules]} or None when a bucket overflows."""
    buckets = {}
    for rule in pseudorules:
        place = bucket_of(rule, seed, order)
        slot = buckets.setdefault(place, [])
        if len(slot) == 2:
            return None
        slot.append(rule)
    return buckets


def colliding_seed(rng, hash_keys):
    """Random seed under which every hash key gets the same index."""
    rows = []
    for other in hash_keys[1:]:
        difference = hash_keys[0] ^ other
        for bit in range(10):
            rows.append(difference << bit)
    pivots = {}
    for row in rows:
        for column, pivot_row in pivots.items():
            if row >> column & 1:
                row ^= pivot_row
        if row:
            column = row.bit_length() - 1
            for other_column in list(pivots):
                if pivots[other_column] >> column & 1:
                    pivots[other_column] ^= row
            pivots[column] = row
    seed = 0
    for column in range(SEED_BITS):
        if column not in pivots and rng.getrandbits(1):
            seed |= 1 << column
    for column, row in pivots.items():
        if parity(row & seed & ~(1 << column)):
            seed |= 1 << column
    return seed


def find_seed(pseudorules, order, rng, tries=1000):
    for attempt in range(1, tries + 1):
        seed = rng.getrandbits(SEED_BITS)
        if place_half(pseudorules, seed, order) is not None:
            return seed, attempt
    raise ValueError("no placing seed found")


def load_banks(tables, pseudorules, seeds):
    """Place every pseudorule in both halves; each is (group, colors, rule, action)."""
    for order in (0, 1):
        buckets = place_half(pseudorules, seeds[order], order)
        if buckets is None:
            raise ValueError(f"half {order} overflows under its seed")
        for (tile, bucket), rules in buckets.items():
            word = 0
            for position, rule in enumerate(rules):
                word |= bank_entry(*rule) << (64 * position)
            tables.bank[tile][bucket] = word
    tables.seed = list(seeds)


# register programs


class Program:
    """Register operations that bring a device from one table state to another."""

    def __init__(self, device):
        self.device = device
        self.ops = []
        self.broadcast = True

    def write(self, address, data, tracked=0):
        self.device.reg_write(address, data)
        self.ops.append(("write", address, data & MASK32, tracked))

    def read(self, address, mask=MASK32, idle=0):
        self.ops.append(("read", address, self.device.reg_read(address, idle) & mask, mask))

    def table_word(self, tiles, table, address, value, tracked=0):
        lanes = table_lanes(table)
        base = BROADCAST if len(tiles) == TILES else tile_base(tiles[0])
        for lane in range(lanes):
            lane_value = (value >> (32 * lane)) & MASK32
            if any(self.device.stage[tile][lane] != lane_value for tile in tiles):
                self.write(base + OFFSET_STAGE + lane, lane_value)
        self.write(base + OFFSET_COMMAND, command(OP_WRITE, table, address), tracked)

    def sync_tables(self, target, tracked=None):
        """Write every table word that differs, deepest trie level first."""
        order = [TABLE_BANK] + sorted(BITMAP_TABLES, reverse=True) + [3, 2, 1, 0]
        for table in order:
            tile_order = (7, 6, 5, 4, 2, 3, 0, 1)
            for address in range(self.device.table_words(table)):
                wanted = [target.word(tile, table, address) for tile in range(TILES)]
                differing = [tile for tile in range(TILES) if self.device.word(tile, table, address) != wanted[tile]]
                if not differing:
                    continue
                common = max(set(wanted), key=wanted.count)
                gain = sum(1 for tile in differing if wanted[tile] == common)
                if self.broadcast and gain >= 3:
                    self.table_word(list(range(TILES)), table, address, common)
                    differing = [tile for tile in range(TILES) if wanted[tile] != common]
                for tile in tile_order:
                    if tile in differing:
                        flag = 1 if tracked and (tile, table, address) in tracked else 0
                        self.table_word([tile], table, address, wanted[tile], flag)

    def registers(self, target):
        if len(set(target.root)) == 1 and target.root != self.device.root:
            self.write(BROADCAST + OFFSET_ROOT, target.root[0])
        for tile in range(TILES):
            if self.device.root[tile] != target.root[tile]:
                self.write(tile_base(tile) + OFFSET_ROOT, target.root[tile])
        for order in (0, 1):
            if self.device.seed[order] != target.seed[order]:
                self.write(ADDR_SEED0_LOW + 2 * order, target.seed[order] & MASK32)
                self.write(ADDR_SEED0_HIGH + 2 * order, target.seed[order] >> 32)


def bank_statistic(count, trials, rng):
    placed = 0
    for _ in range(trials):
        rules = set()
        while len(rules) < count:
            rules.add((rng.getrandbits(11) % GROUPS, rng.getrandbits(36)))
        rules = list(rules)
        if place_half(rules, rng.getrandbits(SEED_BITS), 0) is not None:
            placed += 1
    return placed / trials


def main():
    parser = argparse.ArgumentParser(description="chambray-pce reference model")
    parser.add_argument("command", choices=["stats", "lookup"])
    parser.add_argument("--trials", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--key", type=lambda text: int(text, 16))
    args = parser.parse_args()
    rng = random.Random(args.seed)
    if args.command == "stats":
        for count in (128, 256):
            print(f"placing {count} random pseudorules in one bank half, {args.trials} trials", flush=True)
            fraction = bank_statistic(count, args.trials, rng)
            print(f"  fraction placed under a random seed: {fraction:.3f}", flush=True)
    else:
        tables = Tables()
        print(f"{tables.lookup(args.key):09x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
