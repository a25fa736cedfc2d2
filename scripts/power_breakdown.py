import collections
import glob
import json
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_buffers

# CELL CLASSES
# Synthesis maps no buffers, so every buffer outside the clock network that is not a hold buffer was
# put in by repair (resizer names place, rebuffer, wire, load_slew, input, output, clone, split) or
# by an ECO stage for drive strength.
CLASSES = ["flops", "logic", "clock", "hold", "repair"]
CLASS_TITLES = {
    "flops": "flops",
    "logic": "logic",
    "clock": "clock buffers and gates",
    "hold": "hold buffers",
    "repair": "repair buffers",
}
HOLD_NAME = re.compile(r"^hold(_eco_)?\d+$")
BUFFER_MASTER = re.compile(r"^(BUF|HB)")
INVERTER_MASTER = re.compile(r"^INV")
GATE_MASTER = re.compile(r"^ICG")
FILLER_MASTER = re.compile(r"^FILLER")
ENABLE_FLOP = re.compile(r"\$_S?DFF(C|S|SR)?E_")
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad"]
SHARED = "(shared by units)"
PORTS = "(ports)"
TOP = "(top level)"

# Flop toggle bins as a share of clock cycles: the bin holds rates up to its bound.
QUIET_RATE = 0.1
TOGGLE_BINS = [(0.0, "never"), (0.01, "under 1%"), (0.1, "1% to 10%"), (0.5, "10% to 50%"), (float("inf"), "50% or more")]

failures = []


def fail(message):
    print(f"power breakdown: FAIL, {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def milliwatts(watts, digits=3):
    return f"{watts * 1e3:.{digits}f}"


def cell_area(inst, units):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / units**2


def zero():
    return [0.0, 0.0, 0.0]


# RTL
# The flat netlist keeps the instance path in every register's name, except where a register drives
# a port of its unit: it then takes the name of the wire in the top module. The top module's port
# connections tell which instance drives that wire.
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return -1


def module_ports(text):
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)", text):
        position = match.end()
        header = re.match(r"\s*(import\s+[\w:*,\s]+;\s*)?", text[position:])
        position += header.end()
        if text.startswith("#", position):
            open_at = text.index("(", position)
            position = balanced(text, open_at) + 1
        open_at = text.find("(", position)
        close_at = balanced(text, open_at)
        if open_at < 0 or close_at < 0:
            continue
        outputs = set()
        direction = None
        for declaration in text[open_at + 1:close_at].split(","):
            found = re.search(r"\b(input|output|inout)\b", declaration)
            if found:
                direction = found.group(1)
            names = re.findall(r"([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)*$", declaration.strip())
            if names and direction == "output":
                outputs.add(names[-1])
        modules[match.group(1)] = {"outputs": outputs, "body": text[close_at:text.find("endmodule", close_at)]}
    return modules


def top_drivers(design_json):
    with open(design_json) as file:
        design = json.load(file)
    sources = []
    for pattern in design["files"]:
        found = sorted(glob.glob(pattern))
        if not found:
            fail(f"design file {pattern} of {design_json} matches nothing")
        sources.extend(found)
    modules = {}
    for source in dict.fromkeys(sources):
        with open(source) as file:
            modules.update(module_ports(strip_comments(file.read())))
    top = design["top"]
    if top not in modules:
        fail(f"no module {top} in the sources of {design_json}")

    instances = {}
    drivers = {}
    body = modules[top]["body"]
    pattern = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\s+(#\s*\()?")
    for match in pattern.finditer(body):
        position = match.end()
        if match.group(2):
            position = balanced(body, match.end() - 1) + 1
        named = re.match(r"\s*(\w+)\s*\(", body[position:])
        if not named:
            continue
        instance = named.group(1)
        open_at = position + named.end() - 1
        connections = body[open_at + 1:balanced(body, open_at)]
        instances[instance] = match.group(1)
        for connection in re.finditer(r"\.(\w+)\s*\(", connections):
            if connection.group(1) not in modules[match.group(1)]["outputs"]:
                continue
            close_at = balanced(connections, connection.end() - 1)
            for signal in re.findall(r"(?<!['\w$])[A-Za-z_]\w*", connections[connection.end():close_at]):
                drivers[signal] = instance
    if not instances:
        fail(f"no instances found in module {top}")
    return design, instances, drivers


# POWER TABLE
def read_power(path):
    groups = {}
    cells = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            try:
                if fields[0] == "group" and len(fields) == 5:
                    groups[fields[1]] = [float(value) for value in fields[2:5]]
                    continue
                if fields[0] == "cell" and len(fields) == 7:
                    clock = None if fields[6] == "none" else float(fields[6])
                    cells[plain(fields[1])] = [float(value) for value in fields[2:6]] + [clock]
                    continue
            except ValueError:
                pass
            fail(f"unparsed line {number} of {path}: {line.strip()}")
    for group in GROUPS + ["Total"]:
        if group not in groups:
            fail(f"no {group} group in {path}")
    return groups, cells


# HIERARCHY
def common_scope(scopes):
    paths = [scope.split(".") for scope in scopes]
    common = []
    for parts in zip(*paths):
        if len(set(parts)) != 1:
            break
        common.append(parts[0])
    return ".".join(common) if common else SHARED


def resolve(sinks, sources):
    candidates = (sinks - {PORTS}) or (sources - {PORTS})
    if not candidates:
        return TOP
    if len(candidates) > 1 and candidates & sources:
        candidates = candidates & sources
    return common_scope(candidates)


def unit_of(scope):
    return scope if scope in (SHARED, TOP) else scope.split(".")[0]


def main(database, power_path, design_json, reference_mw):
    design, instances, drivers = top_drivers(design_json)
    groups, power = read_power(power_path)

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    if db.getChip() is None:
        fail(f"cannot read {database}")
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    # NAMED CELLS
    # A register or macro takes the deepest module instance in its name as its scope. Module
    # instances are named u_*, and the dots after the last of them belong to structures.
    def named_scope(name):
        parts = name.split(".")
        if parts[0] in instances and len(parts) > 1:
            last = max([0] + [index for index, part in enumerate(parts[:-1]) if part.startswith("u_")])
            return ".".join(parts[:last + 1])
        signal = re.match(r"[A-Za-z_]\w*", name)
        if signal and signal.group(0) in drivers:
            return drivers[signal.group(0)]
        return None

    cells = []
    physical = collections.Counter()
    physical_area = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_WELLTAP" or master.getType() == "CORE_SPACER" or FILLER_MASTER.match(master.getName()):
            kind = "taps" if master.getType() == "CORE_WELLTAP" else "fillers"
            physical[kind] += 1
            physical_area[kind] += cell_area(inst, units)
            continue
        cells.append(inst)
    names = {inst.getName(): plain(inst.getName()) for inst in cells}
    if len(set(names.values())) != len(names):
        fail("two cell names differ only in escapes")
    missing = [name for name in names.values() if name not in power]
    if missing:
        fail(f"{len(missing)} cells of {database} have no power in {power_path}, first {missing[0]}")
    if len(power) != len(cells):
        fail(f"{power_path} lists {len(power)} cells, {database} holds {len(cells)}")

    # CLOCK NETWORK
    # From each clock port through buffers, inverters and clock gates down to the clock pins.
    clock_ports = [clock["port"] for clock in design["clocks"]]
    clock_cells = set()
    for port in clock_ports:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            fail(f"no clock port {port} in {database}")
        nets = [bterm.getNet()]
        while nets:
            net = nets.pop()
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                name = master.getName()
                if GATE_MASTER.match(name) or ((BUFFER_MASTER.match(name) or INVERTER_MASTER.match(name)) and not master.isSequential()):
                    if inst.getName() in clock_cells:
                        continue
                    clock_cells.add(inst.getName())
                    nets.extend(out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet())
    if not clock_cells:
        fail(f"no clock buffers or gates below {', '.join(clock_ports)}")

    def cell_class(inst):
        name = inst.getName()
        master = inst.getMaster()
        if name in clock_cells:
            return "clock"
        if master.isSequential():
            return "flops"
        if BUFFER_MASTER.match(master.getName()):
            return "hold" if HOLD_NAME.match(name) else "repair"
        return "logic"

    macros = [inst for inst in cells if inst.getMaster().isBlock()]
    standard = [inst for inst in cells if not inst.getMaster().isBlock()]
    kinds = {inst.getName(): cell_class(inst) for inst in standard}

    # SCOPES
    # Registers and macros by name. Every other cell serves the scopes of the registers, macros and
    # output ports that it drives through logic and buffers; where those are several, the ones among
    # the registers that drive it win, and otherwise their common hierarchy. A clock buffer or gate
    # serves the scopes of the clock pins below it.
    fixed = {}
    for inst in cells:
        if inst.getMaster().isSequential() or inst.getMaster().isBlock():
            scope = named_scope(names[inst.getName()])
            if scope:
                fixed[inst.getName()] = scope
    is_comb = {inst.getName(): kinds.get(inst.getName()) in ("logic", "hold", "repair") for inst in cells}

    def reach(inst, forward, memo):
        stack = [(inst, False)]
        while stack:
            current, expanded = stack.pop()
            name = current.getName()
            if name in memo and not expanded:
                continue
            neighbours = []
            for iterm in current.getITerms():
                net = iterm.getNet()
                if net is None or net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
                    continue
                if forward and iterm.isOutputSignal():
                    neighbours.extend(load for load in net.getITerms() if load.isInputSignal())
                    if any(bterm.getIoType() == "OUTPUT" for bterm in net.getBTerms()):
                        neighbours.append(PORTS)
                elif not forward and iterm.isInputSignal():
                    neighbours.extend(driver for driver in net.getITerms() if driver.isOutputSignal())
                    if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
                        neighbours.append(PORTS)
            pending = [n.getInst() for n in neighbours if n != PORTS and is_comb[n.getInst().getName()]
                       and n.getInst().getName() not in memo]
            if not expanded and pending:
                memo[name] = None
                stack.append((current, True))
                stack.extend((other, False) for other in pending)
                continue
            found = set()
            for neighbour in neighbours:
                if neighbour == PORTS:
                    found.add(PORTS)
                    continue
                other = neighbour.getInst().getName()
                if is_comb[other]:
                    found |= memo.get(other) or set()
                elif other in fixed:
                    found.add(fixed[other])
            memo[name] = frozenset(found)
        return memo[inst.getName()]

    sinks_memo = {}
    sources_memo = {}
    scope = dict(fixed)
    for inst in standard:
        name = inst.getName()
        if is_comb[name]:
            scope[name] = resolve(reach(inst, True, sinks_memo), reach(inst, False, sources_memo))

    # Registers without a scope in their name serve whatever their outputs drive.
    for inst in standard:
        name = inst.getName()
        if kinds[name] == "flops" and name not in scope:
            loads = set()
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and iterm.getNet():
                    for load in iterm.getNet().getITerms():
                        other = load.getInst().getName()
                        if load.isInputSignal() and other in scope:
                            loads.add(scope[other])
            scope[name] = common_scope(loads) if loads else TOP

    for inst in standard:
        name = inst.getName()
        if kinds[name] != "clock":
            continue
        served = set()
        nets = [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
        seen = set()
        while nets:
            net = nets.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            for iterm in net.getITerms():
                other = iterm.getInst().getName()
                if not iterm.isInputSignal():
                    continue
                if other in clock_cells:
                    nets.extend(out.getNet() for out in iterm.getInst().getITerms() if out.isOutputSignal() and out.getNet())
                elif other in scope:
                    served.add(scope[other])
        scope[name] = common_scope(served) if served else TOP

    # SUMS
    by_class = collections.defaultdict(zero)
    by_unit_class = collections.defaultdict(zero)
    by_scope = collections.defaultdict(zero)
    count = collections.Counter()
    area = collections.Counter()
    for inst in standard:
        name = inst.getName()
        kind = kinds[name]
        unit = unit_of(scope[name])
        internal, switching, leakage = power[names[name]][:3]
        for table, key in ((by_class, kind), (by_unit_class, (unit, kind)), (by_scope, scope[name])):
            table[key][0] += internal
            table[key][1] += switching
            table[key][2] += leakage
        count[(unit, kind)] += 1
        area[(unit, kind)] += cell_area(inst, units)
    macro_power = collections.defaultdict(float)
    macro_total = zero()
    for inst in macros:
        values = power[names[inst.getName()]]
        macro_power[unit_of(scope.get(inst.getName(), TOP))] += sum(values[:3])
        for index in range(3):
            macro_total[index] += values[index]

    # CHECKS
    # OpenSTA's total holds a little power outside every instance and group (the top level, where
    # the nets driven from the ports are), and the receive-slot script's figure includes it. OpenSTA
    # sums its groups in single precision, so the cells may differ from them by a few parts in a million.
    cells_w = sum(sum(values) for values in by_class.values())
    groups_w = sum(sum(groups[group]) for group in ("Sequential", "Combinational", "Clock"))
    top_w = sum(groups["Total"]) - sum(sum(groups[group]) for group in GROUPS)
    standard_w = cells_w + top_w
    if abs(cells_w - groups_w) > 1e-5 * groups_w:
        failures.append(f"sum over the standard cells {cells_w * 1e3:.4f} mW against {groups_w * 1e3:.4f} mW "
                        "in the Sequential, Combinational and Clock groups")
    if reference_mw is not None and abs(standard_w * 1e3 - reference_mw) > 0.0006:
        failures.append(f"standard cells {standard_w * 1e3:.4f} mW against the receive-slot script's "
                        f"full-load {reference_mw:.4f} mW")

    placed = len(standard)
    placed_area = sum(area.values())
    print(f"database: {database}")
    print(f"instance power: {power_path}")
    print(f"placed cells: {placed} standard cells, {len(macros)} macros; {physical['taps']} taps and "
          f"{physical['fillers']} fillers left out ({physical_area['taps']:.1f} and {physical_area['fillers']:.1f} um2)")
    print(f"power report: total {sum(groups['Total']) * 1e3:.4f} mW, macros {sum(groups['Macro']) * 1e3:.4f} mW, "
          f"outside every group {top_w * 1e3:.4f} mW")
    print(f"sum by cell: standard cells {cells_w * 1e3:.4f} mW, with the top level {standard_w * 1e3:.4f} mW"
          + (f", receive-slot script's full load {reference_mw:.4f} mW" if reference_mw is not None else ""))
    combinational_w = sum(sum(by_class[kind]) for kind in ("logic", "hold", "repair"))
    print(f"report groups against classes: Clock {milliwatts(sum(groups['Clock']), 4)} mW against clock "
          f"{milliwatts(sum(by_class['clock']), 4)} mW, Sequential {milliwatts(sum(groups['Sequential']), 4)} mW "
          f"against flops {milliwatts(sum(by_class['flops']), 4)} mW, Combinational "
          f"{milliwatts(sum(groups['Combinational']), 4)} mW against logic, hold and repair "
          f"{milliwatts(combinational_w, 4)} mW")
    repair_names = collections.Counter(re.sub(r"\d+", "N", inst.getName()) for inst in standard if kinds[inst.getName()] == "repair")
    print("repair buffers by name: " + ", ".join(f"{name} {number}" for name, number in repair_names.most_common()))
    shared_clock = sum(1 for inst in standard if kinds[inst.getName()] == "clock" and scope[inst.getName()] == SHARED)
    print(f"clock cells serving more than one unit: {shared_clock}")
    print()

    def table(title, header, rows):
        print(f".. list-table:: {title}")
        print("   :header-rows: 1")
        print()
        for row in [header] + rows:
            print(f"   * - {row[0]}")
            for value in row[1:]:
                print(f"     - {value}".rstrip())
        print()

    # BY GROUP
    cell_leakage = sum(values[2] for values in by_class.values())
    combinational = [sum(by_class[kind][index] for kind in ("logic", "hold", "repair")) for index in range(3)]
    class_cells = collections.Counter()
    for (unit, kind), number in count.items():
        class_cells[kind] += number
    rows = []
    for title, values, number in (("clock network", by_class["clock"], class_cells["clock"]),
                                  ("registers", by_class["flops"], class_cells["flops"]),
                                  ("combinational logic", combinational,
                                   sum(class_cells[kind] for kind in ("logic", "hold", "repair")))):
        rows.append([title, f"{number:,}", milliwatts(values[0]), milliwatts(values[1]), "",
                     milliwatts(values[0] + values[1])])
    rows.append(["standard-cell leakage", "", "", "", milliwatts(cell_leakage), milliwatts(cell_leakage)])
    rows.append(["top level, outside every cell", "", "", "", "", milliwatts(top_w)])
    rows.append(["standard cells", f"{placed:,}", milliwatts(sum(v[0] for v in by_class.values())),
                 milliwatts(sum(v[1] for v in by_class.values())), milliwatts(cell_leakage), milliwatts(standard_w)])
    rows.append(["macros (SRAM)", f"{len(macros)}", milliwatts(macro_total[0]), milliwatts(macro_total[1]),
                 milliwatts(macro_total[2]), milliwatts(sum(macro_total))])
    rows.append(["all", "", milliwatts(sum(v[0] for v in by_class.values()) + macro_total[0]),
                 milliwatts(sum(v[1] for v in by_class.values()) + macro_total[1]),
                 milliwatts(cell_leakage + macro_total[2]), milliwatts(standard_w + sum(macro_total))])
    table("Full-load power at SS by group (mW)", ["group", "cells", "internal", "switching", "leakage", "total"], rows)

    # BY UNIT
    unit_names = sorted({unit for unit, kind in count}, key=lambda unit: (unit in (SHARED, TOP),
                        -sum(sum(by_unit_class[(unit, kind)]) for kind in CLASSES)))
    rows = []
    for unit in unit_names:
        total = sum(sum(by_unit_class[(unit, kind)]) for kind in CLASSES)
        rows.append([unit] + [milliwatts(sum(by_unit_class[(unit, kind)])) for kind in CLASSES]
                    + [milliwatts(total), f"{100 * total / cells_w:.1f}", milliwatts(macro_power.get(unit, 0.0))])
    rows.append(["all"] + [milliwatts(sum(by_class[kind])) for kind in CLASSES]
                + [milliwatts(cells_w), "100.0", milliwatts(sum(macro_total))])
    table("Full-load standard-cell power at SS by unit and class (mW, leakage included)",
          ["unit"] + [CLASS_TITLES[kind] for kind in CLASSES] + ["standard cells", "share (%)", "macros"], rows)

    # CELLS AND AREA
    for title, values, form in (("Placed cells by unit and class", count, "{:,}"),
                                ("Standard-cell area by unit and class (um²)", area, "{:,.1f}")):
        rows = []
        for unit in unit_names:
            rows.append([unit] + [form.format(values[(unit, kind)]) for kind in CLASSES]
                        + [form.format(sum(values[(unit, kind)] for kind in CLASSES))])
        rows.append(["all"] + [form.format(sum(values[(unit, kind)] for unit in unit_names)) for kind in CLASSES]
                    + [form.format(sum(values.values()))])
        table(title, ["unit"] + [CLASS_TITLES[kind] for kind in CLASSES] + ["all"], rows)

    # MODULE INSTANCES
    # Each instance with the cells of the instances below it. The table keeps those with 1% of the
    # standard-cell power or more, and the log lists them all.
    rolled = collections.defaultdict(lambda: [0, 0.0, 0.0, collections.Counter()])
    for inst in standard:
        name = inst.getName()
        if scope[name] in (SHARED, TOP):
            continue
        parts = scope[name].split(".")
        for index, part in enumerate(parts):
            if part.startswith("u_"):
                entry = rolled[".".join(parts[:index + 1])]
                entry[0] += 1
                entry[1] += cell_area(inst, units)
                entry[2] += sum(power[names[name]][:3])
                entry[3][kinds[name]] += 1
    rows = [[path, f"{values[0]:,}", f"{values[1]:,.1f}", milliwatts(values[2]), f"{100 * values[2] / cells_w:.1f}"]
            for path, values in sorted(rolled.items()) if values[2] >= 0.01 * cells_w]
    table("Module instances with their sub-instances, 1% of the standard-cell power or more",
          ["instance", "cells", "area (um²)", "power (mW)", "share (%)"], rows)

    # REGISTER ACTIVITY
    # Toggles of a register's output per edge of its own clock, from the workload activity.
    bins = collections.defaultdict(lambda: [0, 0.0, 0.0])
    enable = [0, 0.0]
    quiet = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for inst in standard:
        name = inst.getName()
        if kinds[name] != "flops":
            continue
        internal, switching, leakage, output, clock = power[names[name]]
        rate = output / (clock / 2) if clock else 0.0
        for bound, label in TOGGLE_BINS:
            if rate <= bound:
                bins[label][0] += 1
                bins[label][1] += internal + switching + leakage
                bins[label][2] += internal
                break
        if ENABLE_FLOP.search(name):
            enable[0] += 1
            enable[1] += internal + switching + leakage
        entry = quiet[unit_of(scope[name])]
        entry[0] += 1
        entry[1] += internal + switching + leakage
        if rate < QUIET_RATE:
            entry[2] += 1
            entry[3] += internal + switching + leakage
    rows = [[label, f"{bins[label][0]:,}", milliwatts(bins[label][1]), milliwatts(bins[label][2])] for bound, label in TOGGLE_BINS]
    table("Registers by output toggles per clock cycle", ["toggles", "registers", "power (mW)", "internal (mW)"], rows)
    rows = [[unit, f"{quiet[unit][0]:,}", milliwatts(quiet[unit][1]), f"{quiet[unit][2]:,}", milliwatts(quiet[unit][3])]
            for unit in unit_names if quiet[unit][0]]
    table(f"Registers by unit, and those toggling in under {100 * QUIET_RATE:.0f}% of cycles",
          ["unit", "registers", "power (mW)", "quiet registers", "their power (mW)"], rows)
    print(f"registers with an enable in synthesis: {enable[0]}, {milliwatts(enable[1])} mW")
    print()

    # HOLD BUFFERS BY ENDPOINT CLASS
    hold_power = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for inst in standard:
        if kinds[inst.getName()] != "hold":
            continue
        endpoints, through_logic = hold_buffers.downstream(inst)
        served = {kind for kind, endpoint in endpoints}
        label = served.pop() if len(served) == 1 else hold_buffers.MIXED
        hold_power[label][0] += 1
        hold_power[label][1] += cell_area(inst, units)
        hold_power[label][2] += sum(power[names[inst.getName()]][:3])
    rows = [[label, f"{hold_power[label][0]:,}", f"{hold_power[label][1]:,.1f}", milliwatts(hold_power[label][2])]
            for label in hold_buffers.CLASSES + [hold_buffers.MIXED] if hold_power[label][0]]
    table("Hold buffers by the endpoints that they serve", ["endpoint class", "buffers", "area (um²)", "power (mW)"], rows)

    # FIGURES
    for path, values in sorted(rolled.items()):
        print(f"instance {path} cells {values[0]} area_um2 {values[1]:.1f} power_mw {values[2] * 1e3:.4f} "
              + " ".join(f"{kind} {values[3][kind]}" for kind in CLASSES))
    print(f"figure placed_cells {placed}")
    print(f"figure standard_cell_area_um2 {placed_area:.1f}")
    print(f"figure standard_cell_mw {standard_w * 1e3:.4f}")
    print(f"figure macro_mw {sum(macro_total) * 1e3:.4f}")
    for kind in CLASSES:
        print(f"figure {kind}_mw {sum(by_class[kind]) * 1e3:.4f}")
        print(f"figure {kind}_cells {sum(count[(unit, kind)] for unit in unit_names)}")
    print(f"figure standard_cell_leakage_mw {cell_leakage * 1e3:.4f}")
    print(f"figure top_level_mw {top_w * 1e3:.4f}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"power breakdown FAILED: {len(failures)} problems")
        return 1
    print(f"power breakdown passed: {database}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: openroad -python -exit scripts/power_breakdown.py DATABASE INSTANCE_POWER DESIGN_JSON [FULL_LOAD_MW]")
    for path in sys.argv[1:4]:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    sys.exit(main(*sys.argv[1:4], float(sys.argv[4]) if len(sys.argv) == 5 else None))
