import os
import re
import sys

import odb

# TARGETS
SLVT_LIMIT_PCT = 35.0
FILLER_MASTERS = re.compile(r"^FILLER")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def overlap_area(box, rect):
    width = min(box.xMax(), rect.xMax()) - max(box.xMin(), rect.xMin())
    height = min(box.yMax(), rect.yMax()) - max(box.yMin(), rect.yMin())
    return max(0, width) * max(0, height)


def main(path):
    failures = []
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    # KEEP-OUT
    # The floorplan leaves it as the one hard placement blockage on the die's bottom-right corner.
    keepouts = [blockage.getBBox() for blockage in block.getBlockages()
                if not blockage.isSoft()
                and blockage.getBBox().xMax() >= die.xMax()
                and blockage.getBBox().yMin() <= die.yMin()]
    keepout_area = 0.0
    if len(keepouts) == 1:
        keepout = keepouts[0]
        keepout_area = overlap_area(core, keepout) / units**2
        print(f"area: keep-out x >= {keepout.xMin() / units:.3f} um, y <= {keepout.yMax() / units:.3f} um, "
              f"{keepout_area:.1f} um2 inside the core")
    else:
        failures.append(f"keep-out: {len(keepouts)} hard placement blockages on the bottom-right corner, wanted 1")

    # CELLS
    # Tap and tie cells count as standard cells, fillers do not. A decap would count, since the flow
    # places none and one that appears was placed on purpose.
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    taps = 0
    fillers = 0
    flavour_count = {name: 0 for name in FLAVOURS.values()}
    flavour_taps = {name: 0 for name in FLAVOURS.values()}
    unknown = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / units**2
        if master.isBlock():
            macro_area += overlap_area(core, inst.getBBox()) / units**2
            continue
        if FILLER_MASTERS.match(master.getName()):
            fillers += 1
            continue
        cells += 1
        cell_area += area
        is_tap = master.getType() == "CORE_WELLTAP"
        taps += is_tap
        suffix = master.getName().rsplit("_", 1)[-1]
        if suffix not in FLAVOURS:
            unknown.add(master.getName())
            continue
        flavour_count[FLAVOURS[suffix]] += 1
        flavour_taps[FLAVOURS[suffix]] += is_tap
    for name in sorted(unknown):
        failures.append(f"cells: {name} has no threshold flavour")
    if not cells:
        failures.append("cells: the database holds no standard cells")

    # UTILISATION
    core_area = core.dx() * core.dy() / units**2
    free_area = core_area - macro_area - keepout_area
    utilisation = 100 * cell_area / free_area if free_area > 0 else 0.0
    if free_area <= 0:
        failures.append(f"utilisation: no core area left, {free_area:.1f} um2")

    # THRESHOLD FLAVOURS
    slvt_share = 100 * flavour_count["SLVT"] / cells if cells else 0.0
    logic = cells - taps
    slvt_logic_share = 100 * (flavour_count["SLVT"] - flavour_taps["SLVT"]) / logic if logic else 0.0
    if slvt_share > SLVT_LIMIT_PCT:
        failures.append(f"slvt: {slvt_share:.2f}% of standard cells, limit {SLVT_LIMIT_PCT:.0f}%")

    print(f"area: {cells} standard cells ({taps} taps), {fillers} fillers left out")
    print("area: this utilisation counts standard cells over the core less macros and keep-out. It is not "
          "the starting utilisation, which counts cells and macros over the core less the keep-out.")
    print(f"figure core_area_um2 {core_area:.1f}")
    print(f"figure macro_area_um2 {macro_area:.1f}")
    print(f"figure keepout_area_um2 {keepout_area:.1f}")
    print(f"figure standard_cell_area_um2 {cell_area:.1f}")
    if len(keepouts) == 1 and free_area > 0:
        print(f"figure utilisation_no_keepout_pct {utilisation:.2f}")
    print(f"figure standard_cells {cells}")
    for name, count in flavour_count.items():
        print(f"figure {name.lower()}_cells {count}")
    if cells:
        print(f"figure slvt_share_pct {slvt_share:.2f}")
        print(f"figure slvt_share_without_taps_pct {slvt_logic_share:.2f}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"area report FAILED: {len(failures)} problems in {path}")
        return 1
    print(f"area report passed: {path}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: openroad -python -exit scripts/area_report.py DATABASE.odb")
    if not os.path.isfile(sys.argv[1]):
        sys.exit(f"area report FAILED: no database {sys.argv[1]}")
    sys.exit(main(sys.argv[1]))
