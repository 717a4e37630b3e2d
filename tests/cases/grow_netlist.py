import sys

import odb

# a bad copy for the fit check: a synthesized level with unplaced buffers added until it
# needs about a tenth more core than its frozen outline gives
source, target, area = sys.argv[1], sys.argv[2], float(sys.argv[3])
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

master = db.findMaster("BUFx24_ASAP7_75t_R")
each = master.getWidth() * master.getHeight() / dbu / dbu
count = int(area / each) + 1
for number in range(count):
    odb.dbInst_create(block, master, "grown_%d" % number)
print("added %d %s, %.1f um2" % (count, master.getName(), count * each))
odb.write_db(db, target)
