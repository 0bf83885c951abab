# Top clock trunk layers
#
# Run with: openroad -python -exit scripts/check_trunk_layers.py -- [DATABASE]
#
# The trunk is every net from the root buffer clk_trunk_root through its
# repeaters and branch buffers to the eight leaf buffers clk_leaf_<N>. Its
# wires must lie on M6 and M7. The buffers' pins are on M1, so each pin takes
# a via stack and may take a short access wire: a piece of wire below M6
# passes only where both its ends lie within PIN_REACH of the same pin of its
# net.

import re
import sys

import odb

TRUNK_LAYERS = {"M6", "M7"}
PIN_REACH = 1.0
ROOT = "clk_trunk_root"
REPEATER = re.compile(r"^clk_trunk_")
LEAF = re.compile(r"^clk_leaf_\d+$")
LEAVES = 8

arguments = [word for word in sys.argv[1:] if word != "--"]
path = arguments[0] if arguments else "build/chambray_pce/final.odb"
errors = []


def fail(message):
    errors.append(message)
    print(f"FAIL {message}", flush=True)


def stop(message):
    print(f"TRUNK FAIL: {message}")
    sys.exit(1)


db = odb.dbDatabase.create()
try:
    odb.read_db(db, path)
except Exception as error:
    stop(f"cannot read {path}: {error}")
if db.getChip() is None or db.getChip().getBlock() is None:
    stop(f"{path} holds no design")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
print(f"trunk: reading {path}", flush=True)


def output_net(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    return outputs[0].getNet() if len(outputs) == 1 else None


# Walk the trunk from the root buffer down to the leaf buffers
root = block.findInst(ROOT)
if root is None:
    stop(f"no {ROOT} in {path}")
nets = []
leaves = []
pending = [output_net(root)]
while pending:
    net = pending.pop()
    if net is None:
        stop("a trunk buffer has no output net")
    nets.append(net)
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        name = iterm.getInst().getName()
        if LEAF.match(name):
            leaves.append(name)
        elif REPEATER.match(name):
            pending.append(output_net(iterm.getInst()))
        else:
            fail(f"{net.getName()}: load {name}/{iterm.getMTerm().getName()} is neither a trunk nor a leaf buffer")
print(f"trunk: {len(nets)} nets to {len(leaves)} leaf buffers", flush=True)
if len(leaves) != LEAVES:
    fail(f"the trunk reaches {len(leaves)} leaf buffers, expected {LEAVES}")


def segments(wire):
    # Yield (layer name, x0, y0, x1, y1) for each straight piece of a wire
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer()
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            x, y = point[0], point[1]
            if last is not None and (x, y) != last:
                yield layer.getName(), last[0], last[1], x, y
            last = (x, y)
        elif opcode == odb.dbWireDecoder.VIA:
            layer = decoder.getVia().getTopLayer() if decoder.getVia().getBottomLayer() == layer else decoder.getVia().getBottomLayer()
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            layer = via.getTopLayer() if via.getBottomLayer() == layer else via.getBottomLayer()


def near_pin(boxes, x0, y0, x1, y1):
    # Both ends within reach of one pin
    reach = PIN_REACH * dbu
    return any(box.xMin() - reach <= min(x0, x1) and max(x0, x1) <= box.xMax() + reach
               and box.yMin() - reach <= min(y0, y1) and max(y0, y1) <= box.yMax() + reach for box in boxes)


# Sum each net's wire by layer, and the lower wire away from its pins
layer_names = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
print(f"{'net':<34} {'rule':<12} " + " ".join(f"{name:>8}" for name in layer_names[1:8]) + f" {'away um':>8}")
totals = {name: 0.0 for name in layer_names}
for net in sorted(nets, key=lambda item: item.getName()):
    rule = net.getNonDefaultRule()
    rule_name = rule.getName() if rule is not None else "none"
    wire = net.getWire()
    if wire is None:
        fail(f"{net.getName()}: no routed wire")
        continue
    pins = [iterm.getBBox() for iterm in net.getITerms()]
    lengths = {name: 0.0 for name in layer_names}
    away = 0.0
    for layer, x0, y0, x1, y1 in segments(wire):
        length = (abs(x1 - x0) + abs(y1 - y0)) / dbu
        lengths[layer] = lengths.get(layer, 0.0) + length
        if layer not in TRUNK_LAYERS and not near_pin(pins, x0, y0, x1, y1):
            away += length
    for name, length in lengths.items():
        totals[name] = totals.get(name, 0.0) + length
    print(f"{net.getName():<34} {rule_name:<12} " + " ".join(f"{lengths[name]:>8.2f}" for name in layer_names[1:8])
          + f" {away:>8.2f}", flush=True)
    if sum(lengths.values()) == 0:
        fail(f"{net.getName()}: its wire has no path")
    if away > 0:
        fail(f"{net.getName()}: {away:.2f} um of wire below M6 not within {PIN_REACH} um of one of its pins")
print(f"{'total':<34} {'':<12} " + " ".join(f"{totals[name]:>8.2f}" for name in layer_names[1:8]))

if errors:
    print(f"TRUNK FAIL: {len(errors)} problems on {len(nets)} trunk nets")
    sys.exit(1)
print(f"TRUNK PASS: {len(nets)} trunk nets on M6 and M7, lower wire only within {PIN_REACH} um of a pin")
