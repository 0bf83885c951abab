# Pin placement on OpenDB
import odb

PIN_DEPTH = 0.192


def tracks(block, layer_name):
    """Track centres of a layer across its preferred direction, in database units."""
    layer = block.getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise SystemExit(f"error: no tracks on {layer_name}")
    if layer.getDirection() == "VERTICAL":
        return sorted(grid.getGridX())
    return sorted(grid.getGridY())


def add_pin(block, name, layer_name, x0, y0, x1, y1):
    """Give a port one rectangle on a layer, fixed in place."""
    bterm = block.findBTerm(name)
    if bterm is None:
        raise SystemExit(f"error: no port {name}")
    for old in list(bterm.getBPins()):
        odb.dbBPin_destroy(old)
    layer = block.getTech().findLayer(layer_name)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, x0, y0, x1, y1)
    pin.setPlacementStatus("FIRM")
    return pin


def pin_at(block, units, name, layer_name, x, y, width_um, height_um):
    """Place a rectangle of the given size centred on (x, y) database units."""
    half_w = units.dbu_of(width_um) // 2
    half_h = units.dbu_of(height_um) // 2
    return add_pin(block, name, layer_name, x - half_w, y - half_h, x + half_w, y + half_h)


class TrackPool:
    """Free tracks of one layer, minus keep-outs and tracks already taken."""

    def __init__(self, block, layer_name, keepouts=()):
        self.layer = block.getTech().findLayer(layer_name)
        self.name = layer_name
        self.width = self.layer.getWidth()
        self.free = [t for t in tracks(block, layer_name)
                     if not any(low <= t <= high for low, high in keepouts)]

    def take_nearest(self, target, low=None, high=None):
        candidates = [t for t in self.free
                      if (low is None or t >= low) and (high is None or t <= high)]
        if not candidates:
            raise SystemExit(f"error: no free {self.name} track near {target}")
        best = min(candidates, key=lambda t: abs(t - target))
        # Leave the neighbouring tracks free as well, to keep pins apart
        index = self.free.index(best)
        del self.free[max(0, index - 1):index + 2]
        return best


def edge_pins(block, units, names, side, layers, start, end, keepouts=None):
    """Spread ports evenly along one die edge between start and end (dbu).

    Layers alternate from the given list. Each pin is a rectangle of the
    layer's minimum width that reaches PIN_DEPTH into the die.
    """
    keepouts = keepouts or {}
    die = block.getDieArea()
    pools = [TrackPool(block, layer, keepouts.get(layer, ())) for layer in layers]
    depth = units.dbu_of(PIN_DEPTH)
    step = (end - start) / max(len(names), 1)
    placed = {}
    for index, name in enumerate(names):
        pool = pools[index % len(pools)]
        target = int(start + (index + 0.5) * step)
        track = pool.take_nearest(target, start, end)
        half = pool.width // 2
        if side == "north":
            box = (track - half, die.yMax() - depth, track + half, die.yMax())
        elif side == "south":
            box = (track - half, die.yMin(), track + half, die.yMin() + depth)
        elif side == "east":
            box = (die.xMax() - depth, track - half, die.xMax(), track + half)
        else:
            box = (die.xMin(), track - half, die.xMin() + depth, track + half)
        add_pin(block, name, pool.name, *box)
        placed[name] = track
    return placed


def bus(block, base):
    """Bit names of a port bus from bit 0 up, or the port itself if scalar."""
    if block.findBTerm(base) is not None:
        return [base]
    bits = []
    while block.findBTerm(f"{base}[{len(bits)}]") is not None:
        bits.append(f"{base}[{len(bits)}]")
    if not bits:
        raise SystemExit(f"error: no port {base}")
    return bits
