import os
import re
import sys

import odb

# NAMES
# repair_timing names its hold buffers hold<N>. The synchroniser wrappers are u_sync_* (dpd_sync) and
# u_rst_* (dpd_reset_sync), whose first stage is stage1.
HOLD_BUFFER = re.compile(r"^hold\d+$")
BUFFER_MASTER = re.compile(r"^(BUF|HB)")
SYNCHRONISER_FIRST = re.compile(r"(^|\.)u_(sync|rst)_\w+\.stage1\b")
SCAN_PORT = re.compile(r"^scan_")

CLASSES = [
    "SRAM macro inputs",
    "scan inputs",
    "output ports",
    "crossings",
    "other flop inputs",
]
MIXED = "more than one class"


def sink_class(iterm):
    inst = iterm.getInst()
    master = inst.getMaster()
    pin = iterm.getMTerm().getName()
    if master.isBlock():
        return "SRAM macro inputs"
    if pin == "SI":
        return "scan inputs"
    if SYNCHRONISER_FIRST.search(inst.getName()):
        return "crossings"
    if master.isSequential():
        return "other flop inputs"
    return "logic"


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


# Endpoints of a hold buffer as (class, name) pairs, through the buffers and any logic below it.
def downstream(inst):
    found = set()
    through_logic = False
    nets = [output_net(inst)]
    seen = set()
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                name = bterm.getName()
                found.add(("scan inputs" if SCAN_PORT.match(name) else "output ports", name))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            load = iterm.getInst()
            kind = sink_class(iterm)
            if BUFFER_MASTER.match(load.getMaster().getName()):
                nets.append(output_net(load))
            elif kind == "logic":
                through_logic = True
                nets.extend(out.getNet() for out in load.getITerms() if out.isOutputSignal())
            else:
                found.add((kind, f"{load.getName()}/{iterm.getMTerm().getName()}"))
    return found, through_logic


def main(path):
    if not os.path.isfile(path):
        sys.exit(f"hold buffers: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        sys.exit(f"hold buffers: cannot read {path}")
    block = db.getChip().getBlock()

    # CLASSIFICATION
    # A buffer whose endpoints fall into more than one class is counted on a row of its own.
    counts = {name: 0 for name in CLASSES + [MIXED]}
    logic = 0
    buffers = 0
    for inst in block.getInsts():
        if not HOLD_BUFFER.match(inst.getName()):
            continue
        buffers += 1
        if not BUFFER_MASTER.match(inst.getMaster().getName()):
            sys.exit(f"hold buffers: {inst.getName()} is a {inst.getMaster().getName()}, not a buffer")
        endpoints, through_logic = downstream(inst)
        served = {kind for kind, name in endpoints}
        if not served:
            sys.exit(f"hold buffers: {inst.getName()} reaches no endpoint")
        logic += through_logic
        counts[served.pop() if len(served) == 1 else MIXED] += 1
    if not buffers:
        sys.exit(f"hold buffers: no hold buffer in {path}")

    # TABLE
    print(f"hold buffers: {path}")
    print()
    print(".. list-table:: Hold buffers by the endpoints that they serve")
    print("   :header-rows: 1")
    print()
    print("   * - endpoint class")
    print("     - buffers")
    for name in CLASSES + [MIXED]:
        print(f"   * - {name}")
        print(f"     - {counts[name]:,}")
    print("   * - all")
    print(f"     - {buffers:,}")
    print()
    print(f"hold buffers: {buffers} in all, {logic} reach their endpoints through logic")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: openroad -python -exit scripts/hold_buffers.py DATABASE")
    main(sys.argv[1])
