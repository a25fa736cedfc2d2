#!/usr/bin/env python3
import re
import sys


def unit(name):
    match = re.match(r"(u_[a-z_]+)", name)
    return match.group(1) if match else "top"


def paths(report):
    with open(report) as file:
        text = file.read()
    found = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not end or not slack:
            sys.exit(f"worst paths: unparsed path from {start} in {report}")
        found.append((float(slack.group(1)) * 1000.0, start, end.group(1)))
    if not found:
        sys.exit(f"worst paths: no path in {report}")
    return found


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: worst_paths.py COUNT REPORT...")
    count = int(sys.argv[1])
    rows = []
    for report in sys.argv[2:]:
        rows.extend(paths(report))
    rows.sort()
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - start\n     - end\n     - unit\n     - slack (ps)")
    for slack, start, end in rows[:count]:
        print(f"   * - ``{start}``\n     - ``{end}``\n     - {unit(end)}\n     - {slack:+.1f}")


main()
