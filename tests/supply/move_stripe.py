#!/usr/bin/env python3
"""Writes a copy of a DEF with the first supply stripe on one layer moved, as a bad input for the supply check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--layer", default="Metal5")
    parser.add_argument("--dy", type=int, default=480, help="shift in database units")
    args = parser.parse_args()
    stripe = re.compile(rf"^(\s*(?:\+ ROUTED|NEW) {args.layer} [1-9]\d* \+ SHAPE STRIPE )\( (\d+) (\d+) \) \( (\S+) (\S+) \)(.*)$")
    moved = None
    with open(args.source) as source, open(args.target, "w") as target:
        special = False
        for line in source:
            special = special or line.startswith("SPECIALNETS")
            match = stripe.match(line) if special and moved is None else None
            if match:
                head, x1, y1, x2, y2, tail = match.groups()
                y1 = int(y1) + args.dy
                y2 = y2 if y2 == "*" else int(y2) + args.dy
                line = f"{head}( {x1} {y1} ) ( {x2} {y2} ){tail}\n"
                moved = line.strip()
            target.write(line)
    if moved is None:
        sys.exit(f"move_stripe: no {args.layer} stripe in {args.source}")
    print(f"move_stripe: {moved}")


if __name__ == "__main__":
    main()
