#!/usr/bin/env python3
"""Compares the supply wires and vias of a layout's DEF with those of its base, layer by layer."""

import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


class DefError(Exception):
    pass


def segments(text, net):
    """Yields (layer, width, shape, points, via) for each piece of a special net's routing."""
    previous = None
    for piece in re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\s|\sNEW\s", text)[1:]:
        match = re.match(r"\s*(\S+)\s+(\d+)\s*(?:\+\s*SHAPE\s+(\S+))?\s*(.*)$", piece, re.S)
        if not match:
            raise DefError(f"{net}: unparsed routing '{piece.strip()[:80]}'")
        layer, width, shape, rest = match.groups()
        rest = re.sub(r"\+\s*USE\s+\S+", "", rest).strip().rstrip(";").strip()
        points = []
        for x, y, _ in POINT.findall(rest):
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            previous = (x, y)
            points.append(previous)
        via = POINT.sub("", rest).strip() or None
        if not points:
            raise DefError(f"{net}: routing without points '{piece.strip()[:80]}'")
        yield layer, int(width), shape or "", tuple(points), via


def supply_wires(path, nets):
    """Returns {net: Counter of pieces} for the supply nets of a DEF."""
    found = {}
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise DefError(str(error))
    match = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not match:
        raise DefError(f"{path}: no SPECIALNETS section")
    for entry in re.split(r"^\s*-\s+", match.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        if name in nets:
            found[name] = collections.Counter(segments(entry, name))
    missing = [net for net in nets if net not in found]
    if missing:
        raise DefError(f"{path}: no special net {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("layout", help="DEF of the layout to compare")
    parser.add_argument("--net", action="append", default=[], help="supply net (default VDD and VSS)")
    args = parser.parse_args()
    nets = args.net or ["VDD", "VSS"]
    try:
        base = supply_wires(args.base, nets)
        layout = supply_wires(args.layout, nets)
    except DefError as error:
        print(f"FAIL supply_check: {error}")
        return 2

    failed = False
    for net in nets:
        lost = base[net] - layout[net]
        added = layout[net] - base[net]
        layers = collections.Counter(piece[0] for piece in base[net].elements())
        for layer in sorted(layers):
            gone = sum(count for piece, count in lost.items() if piece[0] == layer)
            new = sum(count for piece, count in added.items() if piece[0] == layer)
            verdict = "PASS" if gone == new == 0 else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} {net} {layer}: {layers[layer]} pieces in the base, {gone} missing, {new} added")
        for piece, count in list(lost.items())[:3] + list(added.items())[:3]:
            side = "missing" if piece in lost else "added"
            print(f"  {side}: {piece[0]} width {piece[1]} {piece[2]} {piece[3]} {piece[4] or ''}".rstrip())
        extra = set(piece[0] for piece in layout[net]) - set(layers)
        for layer in sorted(extra):
            failed = True
            print(f"FAIL {net} {layer}: not in the base")
    print(f"supply_check: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
