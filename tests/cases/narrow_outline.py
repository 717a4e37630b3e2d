import sys

import odb

# a bad copy for the outline check: the die and core two sites narrower, as a rebuild that
# derived the outline from a smaller netlist would make them
source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
step = 2 * db.getChip().getBlock().getRows()[0].getSite().getWidth()

die = block.getDieArea()
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() - step, die.yMax()))
print("die narrowed by %.3f um" % (step / block.getDbUnitsPerMicron()))
odb.write_db(db, target)
