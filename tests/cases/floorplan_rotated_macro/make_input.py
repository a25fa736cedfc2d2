import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Turn the first gain table a quarter turn about its own origin, as a hand edit might.
tables = sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_256x32")
inst = block.findInst(tables[0])
inst.setPlacementStatus("PLACED")
inst.setOrient("R90")
inst.setPlacementStatus("FIRM")
print(f"rotated {inst.getName()} to {inst.getOrient()}")
odb.write_db(db, target)
