import argparse
import os
import re
import sys

import odb

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
ROUTING_LAYERS = [f"M{n}" for n in range(1, 10)]
TOLERANCE_PS = 2.0


class Failures(list):
    def add(self, message):
        self.append(message)
        print(f"FAIL {message}")


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def unquote(text):
    return text.strip().strip('"')


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = Group("file", [])
    stack = [root]
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if not line:
            continue
        opened = re.fullmatch(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        simple = re.fullmatch(r"(\w+)\s*:\s*(.*?)\s*;?", line)
        complex_ = re.fullmatch(r"(\w+)\s*\((.*)\)\s*;", line)
        if opened:
            group = Group(opened.group(1), [unquote(arg) for arg in opened.group(2).split(",") if arg.strip()])
            stack[-1].children.append(group)
            stack.append(group)
        elif line == "}":
            if len(stack) == 1:
                raise ValueError(f"{path}:{number}: unmatched brace")
            stack.pop()
        elif simple:
            stack[-1].attributes[simple.group(1)] = unquote(simple.group(2))
        elif complex_:
            stack[-1].attributes[complex_.group(1)] = complex_.group(2)
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text.replace('"', " "))]


def table_value(table, templates, load=None):
    values = numbers(table.attributes.get("values", ""))
    if not values:
        raise ValueError(f"{table.kind} has no values")
    template = table.args[0] if table.args else "scalar"
    if template == "scalar":
        if len(values) != 1:
            raise ValueError(f"{table.kind}: a scalar table with {len(values)} values")
        return values[0]
    if template not in templates:
        raise ValueError(f"{table.kind}: unknown template {template}")
    variable, index = templates[template]
    if variable != "total_output_net_capacitance" or load is None:
        raise ValueError(f"{table.kind}: template {template} on {variable} is not read by this check")
    if "index_1" in table.attributes:
        index = numbers(table.attributes["index_1"])
    if len(index) != len(values) or len(index) < 2:
        raise ValueError(f"{table.kind}: {len(index)} index points for {len(values)} values")
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def liberty_arcs(path, design):
    root = read_liberty(path)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    templates = {}
    for template in library.find("lu_table_template"):
        templates[template.args[0]] = (
            template.attributes.get("variable_1"),
            numbers(template.attributes.get("index_1", "")),
        )
    cells = [cell for cell in library.find("cell") if cell.args == [design]]
    if len(cells) != 1:
        raise ValueError(f"{path}: no cell {design}")
    pins = []
    for child in cells[0].children:
        if child.kind == "pin":
            pins.append(child)
        elif child.kind == "bus":
            pins.extend(child.find("pin"))
    arcs = {}
    for pin in pins:
        arcs[(pin.args[0], None, "capacitance")] = float(pin.attributes.get("capacitance", "0"))
        for timing in pin.find("timing"):
            clock = timing.attributes.get("related_pin")
            kind = timing.attributes.get("timing_type")
            tables = {table.kind: table for table in timing.children}
            arcs[(pin.args[0], clock, kind)] = tables
    return arcs, templates


# LEF
def read_lef(path):
    macro = None
    pins = {}
    obstructions = {}
    size = None
    pin = None
    section = None
    layer = None
    with open(path) as handle:
        lines = handle.read().split("\n")
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS"):
            continue
        if keyword == "MACRO":
            macro = words[1]
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            pins[words[1]] = pin
            section = "pin"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "PORT" and section == "pin":
            section = "port"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER" and section in ("port", "obs"):
            layer = words[1]
        elif keyword == "RECT" and section in ("port", "obs") and layer:
            rect = tuple(round(float(value), 4) for value in words[1:5])
            if len(words) != 5:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
            if section == "port":
                pin["shapes"].append((layer, rect))
            else:
                obstructions.setdefault(layer, []).append(rect)
        elif keyword == "END":
            if section == "port":
                section = "pin"
            elif section in ("pin", "obs"):
                section = None
            layer = None
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    return macro, size, pins, obstructions


# DATABASE
def read_database(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    def microns(box):
        return tuple(round(value / units, 4) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    keepouts = [
        microns(blockage.getBBox())
        for blockage in block.getBlockages()
        if not blockage.isSoft()
        and blockage.getBBox().xMax() == die.xMax()
        and blockage.getBBox().yMin() == die.yMin()
    ]
    pins = {}
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(), microns(box)))
        pins[bterm.getName()] = {
            "direction": bterm.getIoType(),
            "use": bterm.getSigType(),
            "shapes": shapes,
        }
    return block.getName(), microns(die), keepouts, pins


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def check_abstract(lef_path, database_path, failures):
    name, die, keepouts, database_pins = read_database(database_path)
    macro, size, lef_pins, obstructions = read_lef(lef_path)
    if macro != name:
        failures.add(f"lef: macro {macro}, database block {name}")
    if size is None or abs(size[0] - die[2]) > 1e-3 or abs(size[1] - die[3]) > 1e-3:
        failures.add(f"lef: size {size}, die {die[2]} x {die[3]}")
    if len(keepouts) != 1:
        failures.add(f"database: {len(keepouts)} hard blockages on the bottom-right corner, one expected")
        return None
    keepout = keepouts[0]

    # Pins
    equal = 0
    for pin in sorted(set(database_pins) | set(lef_pins)):
        if pin not in lef_pins:
            failures.add(f"lef: pin {pin} of the database is missing")
            continue
        if pin not in database_pins:
            failures.add(f"lef: pin {pin} is not in the database")
            continue
        lef = lef_pins[pin]
        database = database_pins[pin]
        if lef["direction"] != database["direction"]:
            failures.add(f"lef: {pin} is {lef['direction']}, {database['direction']} in the database")
            continue
        if (lef["use"] in ("POWER", "GROUND") or database["use"] in ("POWER", "GROUND")) and lef["use"] != database["use"]:
            failures.add(f"lef: {pin} is used as {lef['use']}, {database['use']} in the database")
            continue
        if sorted(lef["shapes"]) != sorted(database["shapes"]):
            failures.add(f"lef: {pin} shapes {sorted(lef['shapes'])[:2]}, database {sorted(database['shapes'])[:2]}")
            continue
        inside = [shape for shape in lef["shapes"] if overlap(shape[1], keepout)]
        if inside:
            failures.add(f"lef: {pin} has a shape in the keep-out {inside[0]}")
            continue
        equal += 1

    # Obstructions
    cut = 0
    for layer in ROUTING_LAYERS:
        rects = obstructions.get(layer, [])
        if not rects:
            failures.add(f"lef: no obstruction on {layer}")
            continue
        inside = [rect for rect in rects if overlap(rect, keepout)]
        if inside:
            failures.add(f"lef: obstruction {inside[0]} on {layer} enters the keep-out {keepout}")
            continue
        crossing = [(a, b) for i, a in enumerate(rects) for b in rects[i + 1:] if overlap(a, b)]
        outside = [rect for rect in rects if rect[0] < die[0] or rect[1] < die[1] or rect[2] > die[2] or rect[3] > die[3]]
        covered = sum(area(rect) for rect in rects) + area(keepout)
        if crossing or outside or abs(covered - area(die)) > 1e-3:
            failures.add(f"lef: obstructions on {layer} and the keep-out cover {covered:.3f} um2 of the die's {area(die):.3f}")
            continue
        cut += 1
    return {
        "pins": len(database_pins),
        "equal": equal,
        "layers": cut,
        "keepout": keepout,
        "die": die,
        "database_pins": database_pins,
    }


# OWN TIMING
def read_timing(path):
    figures = {}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "corner":
                header = words
                continue
            if words[0] in ("setup", "hold") and len(words) in (5, 6):
                check, port, edge, clock, value = words[:5]
                load = None
            elif words[0] in ("output_max", "output_min") and len(words) == 6:
                check, port, edge, clock, value, load = words
                load = float(load)
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            figures[(check, port, edge, load)] = (clock, None if value == "none" else float(value))
    if header is None or not figures:
        raise ValueError(f"{path}: no figures")
    if header[header.index("database") + 1] != DATABASE or os.path.getmtime(path) < os.path.getmtime(DATABASE):
        raise ValueError(f"{path}: not measured on {DATABASE} as it is now")
    return figures


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


# Ports that each mode must time: in the shift mode the scan ports, in the functional mode every
# other signal port but the clocks, the resets and test_mode.
def expected_ports(mode, database_pins):
    names = {name for name, pin in database_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    scan = {name for name in names if name.startswith("scan_in[") or name.startswith("scan_out[")}
    if mode == "shift":
        return scan
    return {name for name in names - scan
            if not re.match(r"(clk_|rst_)", name) and name not in ("scan_en", "test_mode")}


def compare_timing(mode, corner, lib_path, timing_path, failures, rows, expected):
    arcs, templates = liberty_arcs(lib_path, DESIGN)
    own = read_timing(timing_path)
    timed = {port for (check, port, edge, load) in own}
    if expected is not None and timed != expected:
        missing = sorted(expected - timed)
        extra = sorted(timed - expected)
        failures.add(f"{mode} {corner}: ports not timed {missing[:4]}, ports timed but not expected {extra[:4]}")
    kinds = {"setup": "setup_rising", "hold": "hold_rising", "output_max": "rising_edge"}
    compared = 0
    for (check, port, edge, load), (clock, value) in sorted(own.items(), key=lambda item: str(item[0])):
        if check == "output_min":
            row = rows.setdefault((mode, bus(port), clock), {})
            if value is not None:
                key = (corner, "earliest")
                row[key] = min(row.get(key, (value,))[0], value), 0.0
            continue
        arc = arcs.get((port, clock, kinds[check]))
        table_kind = ("rise_" if edge == "rise" else "fall_") + ("constraint" if check in ("setup", "hold") else "")
        if check == "output_max":
            table_kind = "cell_rise" if edge == "rise" else "cell_fall"
        if value is None:
            if arc is not None and table_kind in arc:
                failures.add(f"{mode} {corner}: {port} {check} {edge} has an arc in the model but no path in the design")
            continue
        if arc is None or table_kind not in arc:
            failures.add(f"{mode} {corner}: {port} {check} {edge} against {clock} is missing from the model")
            continue
        # The model's load table counts the port's own wire as its pin capacitance.
        if load is not None:
            load += arcs[(port, None, "capacitance")]
        model = table_value(arc[table_kind], templates, load)
        difference = model - value
        compared += 1
        if abs(difference) > TOLERANCE_PS:
            failures.add(
                f"{mode} {corner}: {port} {check} {edge}: model {model:.2f} ps, design {value:.2f} ps, "
                f"off by {difference:+.2f}"
            )
        row = rows.setdefault((mode, bus(port), clock), {})
        figure = "latest" if check == "output_max" else check
        key = (corner, figure)
        worst_model, worst_own, largest = row.get(key, (None, None, 0.0))
        row[key] = (
            model if worst_model is None else max(worst_model, model),
            value if worst_own is None else max(worst_own, value),
            max(largest, abs(difference)),
        )
    return compared


# TABLES
def cell(row, corner, figure):
    entry = row.get((corner, figure))
    if entry is None:
        return "none"
    if figure == "earliest":
        return f"{entry[0]:.1f}"
    return f"{entry[0]:.1f} / {entry[1]:.1f}"


def list_table(title, header, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {entry}" for entry in row[1:])
    return "\n".join(lines) + "\n"


def timing_tables(rows):
    inputs = []
    outputs = []
    for (mode, name, clock), row in sorted(rows.items()):
        largest = max((entry[2] for key, entry in row.items() if key[1] != "earliest"), default=0.0)
        label = f"``{name}``" + (f" ({mode})" if mode == "shift" else "")
        if any(key[1] in ("setup", "hold") for key in row):
            inputs.append([label, f"``{clock}``", cell(row, "SS", "setup"), cell(row, "SS", "hold"),
                           cell(row, "FF", "setup"), cell(row, "FF", "hold"), f"{largest:.2f}"])
        if any(key[1] == "latest" for key in row):
            outputs.append([label, f"``{clock}``", cell(row, "SS", "latest"), cell(row, "FF", "latest"),
                            cell(row, "FF", "earliest"), f"{largest:.2f}"])
    text = list_table(
        "Input setup and hold at the ports, model / own timing (ps)",
        ["port", "clock", "SS setup", "SS hold", "FF setup", "FF hold", "largest difference"],
        inputs,
    )
    text += "\n" + list_table(
        "Clock to output at the constraints' port load, model / own timing (ps)",
        ["port", "clock", "SS latest", "FF latest", "FF earliest (own timing)", "largest difference"],
        outputs,
    )
    return text


def edge_of(rect, die):
    if rect[0] <= die[0]:
        return "left", (rect[1] + rect[3]) / 2
    if rect[2] >= die[2]:
        return "right", (rect[1] + rect[3]) / 2
    if rect[1] <= die[1]:
        return "bottom", (rect[0] + rect[2]) / 2
    return "top", (rect[0] + rect[2]) / 2


def pin_table(abstract):
    die = abstract["die"]
    placed = []
    for name, pin in abstract["database_pins"].items():
        if pin["use"] in ("POWER", "GROUND") or len(pin["shapes"]) != 1:
            continue
        layer, rect = pin["shapes"][0]
        edge, position = edge_of(rect, die)
        if edge in ("left", "bottom"):
            placed.append((edge, position, name, layer))
    body = []
    for edge, facing in (("bottom", "serializer"), ("left", "deframer")):
        pins = sorted((entry for entry in placed if entry[0] == edge), key=lambda entry: entry[1], reverse=edge == "left")
        runs = []
        for entry in pins:
            last = runs[-1] if runs else None
            if (last and bus(last[-1][2]) == bus(entry[2]) != entry[2]
                    and (len(last) == 1 or abs(abs(entry[1] - last[-1][1]) - abs(last[-1][1] - last[-2][1])) < 1e-3)):
                last.append(entry)
            else:
                runs.append([entry])
        for run in runs:
            first, final = run[0], run[-1]
            axis = "x" if edge == "bottom" else "y"
            if len(run) == 1:
                pin, position = f"``{first[2]}``", f"{axis} = {first[1]:.3f}"
            else:
                step = abs(run[1][1] - run[0][1])
                pin = f"``{first[2]}`` to ``{final[2]}``"
                position = f"{axis} = {first[1]:.3f} to {final[1]:.3f}, step {step:.3f}"
            body.append([pin, f"{edge} ({facing})", position, first[3]])
    return list_table("Pins facing the serializer and the deframer as placed (um, pin centres)",
                      ["pin", "edge", "position", "layer"], body)


DESIGN = "dpd_tx"
DATABASE = ""


def main():
    global DESIGN, DATABASE
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--design", default="dpd_tx")
    args = parser.parse_args()
    DESIGN = args.design
    DATABASE = args.database
    failures = Failures()

    # ABSTRACT
    abstract = None
    try:
        abstract = check_abstract(f"{args.views}/{DESIGN}.lef", args.database, failures)
    except (OSError, ValueError, IndexError) as error:
        failures.add(f"lef: {error}")
    if abstract:
        print(f"lef: {abstract['equal']} of {abstract['pins']} pins equal the database in direction, layer and rectangles")
        print(f"lef: obstructions on {abstract['layers']} of {len(ROUTING_LAYERS)} routing layers leave the keep-out "
              f"{abstract['keepout']} free and cover the rest of the die")

    # TIMING MODELS
    rows = {}
    for mode in MODES:
        for corner in CORNERS:
            lib = f"{args.views}/{DESIGN}_{mode}_{corner}.lib"
            timing = f"{args.timing}/timing_{mode}_{corner}.txt"
            try:
                expected = expected_ports(mode, abstract["database_pins"]) if abstract else None
                compared = compare_timing(mode, corner, lib, timing, failures, rows, expected)
                print(f"liberty: {mode} {corner}: {compared} arcs compared with the design's own timing")
                if not compared:
                    failures.add(f"{mode} {corner}: no arc compared")
            except (OSError, ValueError, IndexError, KeyError) as error:
                failures.add(f"{mode} {corner}: {error}")

    text = timing_tables(rows) if rows else ""
    if abstract:
        text += (f"\nLEF: {abstract['equal']} of {abstract['pins']} pins equal the database; obstructions on "
                 f"{abstract['layers']} of {len(ROUTING_LAYERS)} routing layers leave the keep-out free.\n")
    with open(args.table, "w") as handle:
        handle.write(text)
    if abstract:
        with open(args.pins, "w") as handle:
            handle.write(pin_table(abstract))
    print(text)

    tolerance = f"{TOLERANCE_PS:g} ps"
    if failures:
        print(f"view check: FAIL, {len(failures)} faults (tolerance {tolerance})")
        return 1
    print(f"view check: PASS (tolerance {tolerance})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
