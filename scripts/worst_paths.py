#!/usr/bin/env python3
"""Worst setup and hold endpoints of a sign-off run, grouped by path class."""

import argparse
import re
import sys

CLASSES = [
    ("ports", None),
    ("scan stitch", r"/SCD->"),
    ("crossing bounds", r"(shadow|snapshot_|request|acknowledge|u_ring_node\.|rst_n).*->.*u_config_sync\.(cfg|status_|.*first_stage)"),
    ("bank read to capture", r"u_sram/A_DOUT.*->.*g_bank\[\d\]\.u_bank\.|->.*u_gather\.captured"),
    ("bank write and address", r"->.*u_sram/A_"),
    ("capture to filter", r"(u_gather|u_bank)\..*->.*u_filter\."),
    ("modulate stage", r"->.*u_modulate\."),
    ("filter and output", r"(u_filter|u_output)\..*->.*(u_filter|u_output)\."),
    ("tag decision loop", r"(u_coord|u_lookup|u_tag_store|u_miss_queue|u_gather)\..*->.*(u_lookup|u_tag_store|u_gather|u_coord)\."),
    ("fill bus", r"(u_fill_bus|u_fill_convert|u_read_tracker)\."),
    ("miss queue", r"u_miss_queue\."),
    ("span walker and input", r"(u_span_walker|u_span_input|u_group_control|u_group_broadcast)\."),
    ("ring and configuration", r"(u_ring_node|u_config_sync|u_config_divider)\."),
    ("other", r"."),
]


def classify(port, end, start):
    if port == "1":
        return "ports"
    path = f"{start}->{end}" if not end.endswith("/SCD") else f"{end}->{start}"
    for name, pattern in CLASSES[1:]:
        if re.search(pattern, path):
            return name
    return "other"


def read(path, side, kinds):
    rows = []
    try:
        with open(path) as facts:
            for line in facts:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[1] != side or fields[2] not in kinds:
                    continue
                if len(fields) < 7:
                    sys.exit(f"worst_paths: unparsed line in {path}: {line.strip()}")
                kind, port, slack, end, start = fields[2:7]
                rows.append((float(slack), kind, classify(port, end, start), end, start))
    except OSError as error:
        sys.exit(f"worst_paths: {error}")
    if not rows:
        sys.exit(f"worst_paths: no {side} slacks in {path}")
    return sorted(rows)


def table(title, rows, count):
    print(title)
    print()
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Slack (ns)\n     - Class\n     - Endpoint\n     - Startpoint")
    for slack, kind, group, end, start in rows[:count]:
        print(f"   * - {slack:+.3f}\n     - {group}\n     - ``{end}``\n     - ``{start}``")
    print()
    worst = {}
    for row in rows:
        worst.setdefault(row[2], row)
    print(f"Worst of each class ({title.lower()})")
    print()
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Class\n     - Slack (ns)\n     - Endpoints\n     - Worst endpoint")
    for group, row in sorted(worst.items(), key=lambda item: item[1][0]):
        ends = sum(1 for other in rows if other[2] == group)
        print(f"   * - {group}\n     - {row[0]:+.3f}\n     - {ends}\n     - ``{row[3]}``")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the sign-off's output folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--slow", default="slow_1p08V_125C")
    parser.add_argument("--fast", default="fast_1p32V_m40C")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()
    base = f"{args.run}/timing/{args.mode}"
    table("Setup at the slow corner", read(f"{base}/{args.slow}/sta.tsv", "max", {"setup", "output setup"}), args.count)
    table("Hold at the fast corner", read(f"{base}/{args.fast}/sta.tsv", "min", {"hold", "output hold"}), args.count)


if __name__ == "__main__":
    main()
