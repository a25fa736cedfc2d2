import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Swap LVT and RVT cells for their SLVT twins, in name order, until 40% of the standard cells are SLVT.
cells = sorted((inst for inst in block.getInsts()
                if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("FILLER")),
               key=lambda inst: inst.getName())
wanted = int(0.40 * len(cells)) - sum(inst.getMaster().getName().endswith("_SL") for inst in cells)
swapped = 0
for inst in cells:
    if swapped >= wanted:
        break
    stem, flavour = inst.getMaster().getName().rsplit("_", 1)
    if flavour not in ("L", "R"):
        continue
    twin = db.findMaster(f"{stem}_SL")
    if twin is None:
        continue
    inst.swapMaster(twin)
    swapped += 1
print(f"swapped {swapped} of {len(cells)} standard cells to SLVT")
odb.write_db(db, target)
