import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Move the capture region's clock gate to the far top-left corner of the core, as a misplaced tap.
gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG") and inst.getName().startswith("u_gate_cap.")]
if len(gates) != 1:
    sys.exit(f"expected one capture gate, found {len(gates)}")
gate = gates[0]
core = block.getCoreArea()
gate.setLocation(core.xMin() + 2000, core.yMax() - 4000)
gate.setPlacementStatus("PLACED")
print(f"moved {gate.getName()} to {gate.getLocation()}")
odb.write_db(db, target)
