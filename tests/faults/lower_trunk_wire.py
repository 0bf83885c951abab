# Deliberate test damage: a top database with one clock trunk net laid on M4
#
# Run with: openroad -python -exit tests/faults/lower_trunk_wire.py -- INPUT OUTPUT

import sys

import odb

arguments = [word for word in sys.argv[1:] if word != "--"]
source, target = arguments

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Replace the wire of the branch to tiles 0 to 3 by one straight M4 path
net = block.findNet("clk_trunk_1_0_net")
if net is None:
    sys.exit("no clk_trunk_1_0_net: the database has no scripted clock trunk")
pins = [iterm.getBBox() for iterm in net.getITerms()]
xs = [(box.xMin() + box.xMax()) // 2 for box in pins]
y = (pins[0].yMin() + pins[0].yMax()) // 2
if net.getWire() is not None:
    odb.dbWire.destroy(net.getWire())
wire = odb.dbWire.create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(db.getTech().findLayer("M4"), "ROUTED")
encoder.addPoint(min(xs), y)
encoder.addPoint(max(xs), y)
encoder.end()
print(f"laid {net.getName()} on M4 from x {min(xs) / 1000:.3f} um to {max(xs) / 1000:.3f} um")

odb.write_db(db, target)
