import re
import sys

import odb

# TARGETS
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
FROZEN_DIE_UM = (231.552, 144.720)
UTILISATION_CEILING = 0.65
KEEPOUT_WIDTH_SHARE = 0.25
KEEPOUT_HEIGHT_SHARE = 0.30
MACRO_ORIENTATIONS = {"R0", "MY"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = ["M8", "M9"]
NON_LOGIC_MASTERS = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def overlaps(box, rect):
    x1, y1, x2, y2 = rect
    return box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax()


def covers(box, rect):
    x1, y1, x2, y2 = rect
    return box.xMin() <= x1 and box.yMin() <= y1 and box.xMax() >= x2 and box.yMax() >= y2


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    shapes = odb.dbWireShapeItr()
    shapes.begin(wire)
    shape = odb.dbShape()
    while shapes.next(shape):
        layer = shape.getTechLayer()
        if layer is not None and not shape.isVia():
            yield layer.getName(), shape.getBox()


def layer_range(text):
    first, last = text.split("-")
    return [f"M{n}" for n in range(int(first[1:]), int(last[1:]) + 1)]


# PORT SIDES
# Each rule gives the edge and a test of the pin's centre in um, from the die's width and height and
# the keep-out's corner.
def port_rule(name):
    if name.startswith("bb_"):
        return "left", lambda x, y, d: True
    if name.startswith("ser_") or name in ("clk_core", "rst_core_n"):
        return "bottom", lambda x, y, d: x < d["keepout_left"]
    if name.startswith("obs_") or name in ("clk_obs", "rst_obs_n"):
        return "top", lambda x, y, d: x >= d["width"] / 2
    if name.startswith("scan_") or name == "test_mode":
        return "top", lambda x, y, d: x < d["width"] / 2
    if name.startswith("ring_") or name in ("clk_ring", "rst_ring_n"):
        return "right", lambda x, y, d: y > d["keepout_top"]
    return None, None


def edge_of(box, die):
    if box.xMin() <= die.xMin():
        return "left"
    if box.xMax() >= die.xMax():
        return "right"
    if box.yMin() <= die.yMin():
        return "bottom"
    if box.yMax() >= die.yMax():
        return "top"
    return "inside"


def main(path):
    check = Check()
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    width = die.dx() / units
    height = die.dy() / units

    # OUTLINE
    aspect = width / height
    check.expect(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
                 f"outline: aspect {aspect:.3f}, target {ASPECT}")
    check.expect((round(width, 3), round(height, 3)) == FROZEN_DIE_UM,
                 f"outline: die {width:.3f} x {height:.3f} um, frozen {FROZEN_DIE_UM[0]} x {FROZEN_DIE_UM[1]} um")

    keepout_left = (1 - KEEPOUT_WIDTH_SHARE) * width
    keepout_top = KEEPOUT_HEIGHT_SHARE * height
    keepout = (round(keepout_left * units), die.yMin(), die.xMax(), round(keepout_top * units))
    keepout_in_core = max(0, core.xMax() - keepout[0]) * max(0, keepout[3] - core.yMin()) / units**2

    # UTILISATION
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / units**2
        if master.isBlock():
            macro_area += area
        elif not NON_LOGIC_MASTERS.match(master.getName()):
            cell_area += area
    core_area = core.dx() * core.dy() / units**2
    utilisation = (cell_area + macro_area) / (core_area - keepout_in_core)
    # The outline was set at RTL freeze from 52% starting utilisation and stays, so a smaller netlist
    # fills less of it. Only the ceiling for routing is held here.
    check.expect(utilisation <= UTILISATION_CEILING,
                 f"utilisation: {100 * utilisation:.1f}% above {100 * UTILISATION_CEILING:.0f}%")

    # KEEP-OUT
    for inst in block.getInsts():
        if overlaps(inst.getBBox(), keepout):
            check.expect(False, f"keep-out: instance {inst.getName()} ({inst.getMaster().getName()}) inside")
    for row in block.getRows():
        check.expect(not overlaps(row.getBBox(), keepout), f"keep-out: row {row.getName()} enters it")
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                where = "a via" if sbox.isVia() else sbox.getTechLayer().getName()
                check.expect(not overlaps(sbox, keepout), f"keep-out: {net.getName()} strap on {where} enters it")
        for layer, box in wire_shapes(net):
            check.expect(not overlaps(box, keepout), f"keep-out: {net.getName()} routed through it on {layer}")
    blocked = {obstruction.getBBox().getTechLayer().getName()
               for obstruction in block.getObstructions()
               if covers(obstruction.getBBox(), keepout)}
    for layer in SIGNAL_LAYERS:
        check.expect(layer in blocked, f"keep-out: no {layer} routing blockage over it")
    check.expect(any(covers(blockage.getBBox(), keepout) and not blockage.isSoft()
                     for blockage in block.getBlockages()),
                 "keep-out: no hard placement blockage over it")

    # PIN SIDES
    limits = {"width": width, "height": height, "keepout_left": keepout_left, "keepout_top": keepout_top}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        edge, within = port_rule(name)
        if not check.expect(edge is not None, f"pins: {name} has no side in the plan"):
            continue
        pins = bterm.getBPins()
        if not check.expect(len(pins) > 0, f"pins: {name} not placed"):
            continue
        for pin in pins:
            box = pin.getBBox()
            found = edge_of(box, die)
            x = (box.xMin() + box.xMax()) / 2 / units
            y = (box.yMin() + box.yMax()) / 2 / units
            check.expect(found == edge and within(x, y, limits),
                         f"pins: {name} at ({x:.2f}, {y:.2f}) on the {found} edge, wanted {edge}")
            for pin_box in pin.getBoxes():
                layer = pin_box.getTechLayer().getName()
                check.expect(layer in SIGNAL_LAYERS, f"pins: {name} on {layer}")

    # MACROS
    grid = db.getTech().getManufacturingGrid()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for index, inst in enumerate(macros):
        name = inst.getName()
        box = inst.getBBox()
        x, y = inst.getLocation()
        check.expect(inst.getOrient() in MACRO_ORIENTATIONS,
                     f"macros: {name} is {inst.getOrient()}, only R0 or MY")
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED", "COVER"),
                     f"macros: {name} is {inst.getPlacementStatus()}, not fixed")
        check.expect(x % grid == 0 and y % grid == 0, f"macros: {name} off the manufacturing grid")
        check.expect(core.xMin() <= box.xMin() and core.yMin() <= box.yMin() and box.xMax() <= core.xMax() and box.yMax() <= core.yMax(),
                     f"macros: {name} outside the core")
        for other in macros[index + 1:]:
            check.expect(not overlaps(box, (other.getBBox().xMin(), other.getBBox().yMin(),
                                            other.getBBox().xMax(), other.getBBox().yMax())),
                         f"macros: {name} overlaps {other.getName()}")

    # LAYERS
    for key in ("flow_signal_layers", "flow_clock_layers"):
        prop = odb.dbStringProperty.find(block, key)
        if check.expect(prop is not None, f"layers: {key} not recorded by the flow"):
            layers = layer_range(prop.getValue())
            check.expect(set(layers) <= set(SIGNAL_LAYERS), f"layers: {key} is {prop.getValue()}")
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if not sbox.isVia():
                    supply_layers.add(sbox.getTechLayer().getName())
    for layer in POWER_LAYERS:
        check.expect(layer in supply_layers, f"layers: no supply straps on {layer}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for layer in sorted({layer for layer, box in wire_shapes(net)} - set(SIGNAL_LAYERS)):
            check.expect(False, f"layers: signal {net.getName()} routed on {layer}")

    print(f"floorplan: die {width:.3f} x {height:.3f} um, aspect {aspect:.3f}, "
          f"keep-out x >= {keepout_left:.2f} y <= {keepout_top:.2f} um")
    print(f"floorplan: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
          f"utilisation without the keep-out {100 * utilisation:.1f}%")
    for failure in check.failures:
        print(f"FAIL {failure}")
    if check.failures:
        print(f"floorplan check FAILED: {len(check.failures)} problems in {path}")
        return 1
    print(f"floorplan check passed: {path}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: openroad -python -exit scripts/check_floorplan.py DATABASE.odb")
    sys.exit(main(sys.argv[1]))
