import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Put two inverters between the tables region's enable register and its gate, as logic behind a
# regional enable.
gate = block.findInst("u_gate_tbl.u_icg")
if gate is None:
    sys.exit("no gate u_gate_tbl.u_icg")
enable = gate.findITerm("ENA")
net = enable.getNet()
master = db.findMaster("INVx1_ASAP7_75t_SL")
x, y = gate.getLocation()
for index in range(2):
    inverter = odb.dbInst_create(block, master, f"enable_logic_{index}")
    output = odb.dbNet_create(block, f"enable_logic_{index}_net")
    inverter.findITerm("A").connect(net)
    inverter.findITerm("Y").connect(output)
    inverter.setLocation(x, y)
    inverter.setPlacementStatus("PLACED")
    net = output
enable.disconnect()
enable.connect(net)
print(f"two inverters before {gate.getName()}/ENA")
odb.write_db(db, target)
