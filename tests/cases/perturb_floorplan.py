import sys

import odb

# a bad copy for the floorplan check: one macro turned, one pin moved to the
# opposite edge
source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
macro.setPlacementStatus("PLACED")
macro.setOrient("MX" if macro.getOrient() != "MX" else "R0")
macro.setPlacementStatus("LOCKED")

die = block.getDieArea()
middle = (die.xMin() + die.xMax()) // 2
pin = next(term for term in block.getBTerms()
           if term.getSigType() == "SIGNAL" and term.getBPins() and term.getName().startswith(("req0_", "rd0_")))
box = pin.getBPins()[0].getBoxes()[0]
layer, width, height = box.getTechLayer(), box.xMax() - box.xMin(), box.yMax() - box.yMin()
west = (box.xMin() + box.xMax()) // 2 < middle
bpin = pin.getBPins()[0]
odb.dbBox.destroy(box)
x = die.xMax() - width if west else die.xMin()
y = die.yMin() + (die.yMax() - die.yMin()) // 2
odb.dbBox_create(bpin, layer, x, y, x + width, y + height)
print(f"turned {macro.getName()}, moved {pin.getName()} to the {'east' if west else 'west'} edge")
odb.write_db(db, target)
