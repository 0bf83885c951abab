# Deliberate test damage: a tile database with a rotated macro, a macro off its pin tracks and a moved pin
#
# Run with: openroad -python -exit tests/faults/damage_floorplan.py -- INPUT OUTPUT

import sys

import odb

arguments = [word for word in sys.argv[1:] if word != "--"]
source, target = arguments

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Turn the first trie SRAM a quarter turn
macro = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64")
macro.setPlacementStatus("PLACED")
macro.setOrient("R90")
macro.setPlacementStatus("FIRM")
print(f"turned {macro.getName()} to R90")

# Lift the first bitmap SRAM by half an M4 track, off its pins' tracks
bitmap = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_64x256")
bitmap.setPlacementStatus("PLACED")
x, y = bitmap.getLocation()
bitmap.setLocation(x, y + 24)
bitmap.setPlacementStatus("FIRM")
print(f"lifted {bitmap.getName()} by 0.024 um")

# Move the clock pin from the north edge to the south edge
bterm = block.findBTerm("clk")
box = bterm.getBBox()
bpin = bterm.getBPins()[0]
layer = bpin.getBoxes()[0].getTechLayer()
odb.dbBPin.destroy(bpin)
bpin = odb.dbBPin.create(bterm)
odb.dbBox.create(bpin, layer, box.xMin(), 0, box.xMax(), box.yMax() - box.yMin())
bpin.setPlacementStatus("FIRM")
print("moved clk to the south edge")

odb.write_db(db, target)
