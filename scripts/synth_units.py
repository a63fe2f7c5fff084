#!/usr/bin/env python3
"""Cells and cell area by unit of synthesized netlists, side by side."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+\\?(\S+)\s*\(")
AREA_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
AREA = re.compile(r"^\s*area\s*:\s*([0-9.]+)")


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as liberty:
            for line in liberty:
                match = AREA_CELL.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = AREA.match(line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def unit_of(name):
    # Cells that synthesis made at the top have no unit prefix
    if name.startswith("_"):
        return "(top)"
    return re.split(r"[./]", name, maxsplit=1)[0]


def count(path, areas):
    cells = defaultdict(int)
    area = defaultdict(float)
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match:
                continue
            master, name = match.groups()
            if master not in areas:
                sys.exit(f"synth_units: no area for {master} in the Liberty files")
            unit = unit_of(name)
            cells[unit] += 1
            area[unit] += areas[master]
    if not cells:
        sys.exit(f"synth_units: no cell in {path}")
    return cells, area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", action="append", required=True, help="Liberty file with the cells' areas")
    parser.add_argument("--label", action="append", required=True, help="column heading of each netlist")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    if len(args.label) != len(args.netlists):
        sys.exit("synth_units: one --label for each netlist")

    areas = liberty_areas(args.lib)
    counts = [count(path, areas) for path in args.netlists]
    units = sorted({unit for cells, _ in counts for unit in cells}, key=lambda unit: -counts[0][1].get(unit, 0.0))

    heading = f"{'unit':<20}" + "".join(f"{label + ' cells':>18}{label + ' um2':>18}" for label in args.label)
    print(heading)
    for unit in units:
        row = f"{unit:<20}"
        for cells, area in counts:
            row += f"{cells.get(unit, 0):>18,}{area.get(unit, 0.0):>18,.0f}"
        print(row)
    total = f"{'total':<20}"
    for cells, area in counts:
        total += f"{sum(cells.values()):>18,}{sum(area.values()):>18,.0f}"
    print(total)


if __name__ == "__main__":
    main()
