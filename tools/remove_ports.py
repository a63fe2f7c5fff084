#!/usr/bin/env python3
"""Copy of a flat netlist in which the named output ports become inner wires."""

import re
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: remove_ports.py PORT... < NETLIST > COPY")
    text = sys.stdin.read()
    for name in sys.argv[1:]:
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        if not header:
            sys.exit("remove_ports: no module header")
        ports = [port.strip() for port in header.group(1).split(",")]
        if ports.count(name) != 1:
            sys.exit(f"remove_ports: {name} is not a port of the module")
        ports.remove(name)
        text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

        declaration = re.compile(r"^(\s*)output(\s+\[[0-9]+:[0-9]+\])?\s+" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {name};", text)
        if count != 1:
            sys.exit(f"remove_ports: {count} output declarations of {name}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
