#!/usr/bin/env python3
"""Writes place_pin commands that put every signal pin where a base DEF has it."""

import argparse
import re
import sys

PIN = re.compile(
    r"^(\S+)\s+\+\s+NET\s+\S+[^;]*?\+\s+USE\s+SIGNAL\s*"
    r"\+\s+PORT\s+\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
    r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;",
    re.S,
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        text = open(args.def_file).read()
    except OSError as error:
        sys.exit(f"base_pins: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not section:
        sys.exit(f"base_pins: no UNITS or PINS section in {args.def_file}")
    dbu = int(units.group(1))
    signals = len(re.findall(r"\+\s+USE\s+SIGNAL", section.group(2)))
    pins = []
    for entry in re.split(r"^\s*-\s+", section.group(2), flags=re.M)[1:]:
        match = PIN.match(entry)
        if match:
            pins.append(match.groups())
    if len(pins) != signals:
        sys.exit(f"base_pins: read {len(pins)} of {signals} signal pins")

    print(f"# Written by eco/base_pins.py from {args.def_file}")
    for name, layer, x1, y1, x2, y2, x, y, orient in pins:
        x1, y1, x2, y2, x, y = map(int, (x1, y1, x2, y2, x, y))
        if x1 != -x2 or y1 != -y2:
            sys.exit(f"base_pins: pin {name} is not centred on its place")
        if orient not in ("N", "S", "FN", "FS"):
            sys.exit(f"base_pins: pin {name} has orientation {orient}")
        width = (x2 - x1) / dbu
        height = (y2 - y1) / dbu
        print(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x / dbu:g} {y / dbu:g}}} -pin_size {{{width:g} {height:g}}}")


if __name__ == "__main__":
    main()
