#!/usr/bin/env python3
"""Copy of a routed netlist in which each register on a spare flop takes its golden register's name.

The checker pairs registers by instance name. A metal change keeps the spare flop's instance and
gives its output net the RTL register's name, so the golden register with that output net, or
else the one whose instance is named after that register, gives the name. A spare flop whose
output net names no golden register keeps its name.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
OUTPUT = re.compile(r"\.Q\(\s*(\\\S+\s|[^\s()]+)\s*\)")


def register_names(text):
    outputs = {}
    registers = {}
    for master, name, body in INSTANCE.findall(text):
        if "dfrbp" not in master:
            continue
        match = OUTPUT.search(body)
        if match:
            outputs[match.group(1).strip()] = name
        registers.setdefault("\\" + name.lstrip("\\").split("$")[0], []).append(name)
    for register, names in registers.items():
        if len(names) == 1 and register not in outputs:
            outputs[register] = names[0]
    return outputs


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pair_registers.py GOLDEN.v SPARE_PREFIX < NETLIST > COPY")
    golden = register_names(open(sys.argv[1]).read())
    prefix = sys.argv[2]
    text = sys.stdin.read()
    paired = []

    def rename(match):
        master, name, body = match.group(1), match.group(2), match.group(3)
        output = OUTPUT.search(body)
        if not name.startswith(prefix) or "dfrbp" not in master or not output:
            return match.group(0)
        target = golden.get(output.group(1).strip())
        if target is None:
            return match.group(0)
        paired.append(f"{name} -> {target}")
        start = match.start(2) - match.start(0)
        end = match.end(2) - match.start(0)
        return match.group(0)[:start] + target + (" " if target.startswith("\\") else "") + match.group(0)[end:]

    text = INSTANCE.sub(rename, text)
    for line in paired:
        print(f"pair_registers: {line}", file=sys.stderr)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
