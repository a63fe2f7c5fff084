#!/usr/bin/env python3
"""Worst setup endpoint of each path class from scripts/path_classes.tcl's TSV, as a table."""

import argparse
import csv
import sys

from worst_paths import CLASSES, classify

COLUMNS = ["slack", "start", "end", "cells", "cell_delay", "wire_delay", "launch_clock", "capture_clock"]


def read(path):
    rows = []
    try:
        with open(path, newline="") as facts:
            reader = csv.DictReader(facts, delimiter="\t")
            if reader.fieldnames != COLUMNS:
                sys.exit(f"path_classes: unexpected columns in {path}: {reader.fieldnames}")
            for row in reader:
                try:
                    slack = float(row["slack"])
                    figures = [int(row["cells"])] + [float(row[name]) for name in COLUMNS[4:6]]
                    figures += [row[name] for name in COLUMNS[6:]]
                except (TypeError, ValueError):
                    sys.exit(f"path_classes: unparsed line in {path}: {row}")
                start = row["start"]
                end = row["end"]
                port = "1" if "/" not in start or "/" not in end else "0"
                rows.append((slack, classify(port, end, start), end, start, *figures))
    except OSError as error:
        sys.exit(f"path_classes: {error}")
    if not rows:
        sys.exit(f"path_classes: no paths in {path}")
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="TSV of scripts/path_classes.tcl")
    parser.add_argument("--classify", action="store_true", help="print the class of each start and end pair of PATHS")
    parser.add_argument("--title", default="Worst endpoint of each class, setup at the slow corner")
    args = parser.parse_args()
    if args.classify:
        try:
            with open(args.paths) as ends:
                for line in ends:
                    start, end = line.rstrip("\n").split("\t")
                    port = "1" if "/" not in start or "/" not in end else "0"
                    print(classify(port, end, start))
        except (OSError, ValueError) as error:
            sys.exit(f"path_classes: {error}")
        return
    rows = read(args.paths)
    worst = {}
    for row in rows:
        worst.setdefault(row[1], row)
    order = [name for name, _ in CLASSES]
    print(f".. list-table:: {args.title}\n   :header-rows: 1\n")
    print("   * - Class\n     - Slack (ns)\n     - Failing ends\n     - Cells\n     - Cell delay (ns)\n     - Wire delay (ns)"
          "\n     - Launch, capture clock (ns)\n     - Endpoint")
    for group, row in sorted(worst.items(), key=lambda item: (item[1][0], order.index(item[0]))):
        slack, _, end, start, cells, cell_delay, wire_delay, launch, capture = row
        failing = sum(1 for other in rows if other[1] == group and other[0] < 0)
        print(f"   * - {group}\n     - {slack:+.3f}\n     - {failing}\n     - {cells}\n     - {cell_delay:.2f}\n"
              f"     - {wire_delay:.2f}\n     - {launch}, {capture}\n     - ``{end}``")
    print()


if __name__ == "__main__":
    main()
