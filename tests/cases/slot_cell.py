import sys

import odb

# a bad copy of a placed top for the floorplan check: one standard cell moved into the slot between
# the keep-out's top edge and bank 3, and a row put back across it
source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
bank3 = block.findInst("u_bank3").getBBox()
x = die.xMax() - int(25.0 * dbu) + dbu
y = bank3.yMin() - dbu
cell = next(inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getName().startswith("BUF"))
cell.setPlacementStatus("PLACED")
cell.setLocation(x, y)
row = block.getRows()[0]
odb.dbRow_create(block, "slot_row", row.getSite(), x, y, "R0", "HORIZONTAL", 10, row.getSpacing())
print(f"moved {cell.getName()} into the slot, and a row of 10 sites across it")
odb.write_db(db, target)
