#!/usr/bin/env python3
"""Copy of a netlist with one scan fault, for the test of the scan check."""

import argparse
import re

from scan_chains import Netlist, trace_chain


def replace_pin(text, instance, pin, new_net):
    """Reconnects one pin of one instance in the netlist text."""
    start = re.search(rf"^\s*\S+\s+{re.escape(instance)}\s*\(", text, re.M).start()
    end = text.index(";", start)
    statement = re.sub(rf"\.{pin}\(\s*(\\\S+\s|[^()\s]*)\s*\)", lambda _: f".{pin}({new_net})",
                       text[start:end], count=1)
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--swap", nargs=2, metavar="CHAIN:POSITION",
                        help="exchange the scan inputs of two flops")
    parser.add_argument("--no-enable", metavar="CHAIN:POSITION",
                        help="tie one flop's scan enable low")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    text = open(arguments.netlist).read()

    def flop(place):
        chain, position = (int(value) for value in place.split(":"))
        return trace_chain(netlist, chain)[0][position]

    if arguments.swap:
        first, second = (flop(place) for place in arguments.swap)
        first_net = netlist.pins[first]["SCD"]
        second_net = netlist.pins[second]["SCD"]
        text = replace_pin(text, first, "SCD", second_net + " ")
        text = replace_pin(text, second, "SCD", first_net + " ")
        print(f"scan inputs of {first} and {second} exchanged")
    if arguments.no_enable:
        name = flop(arguments.no_enable)
        text = replace_pin(text, name, "SCE", "1'b0")
        print(f"scan enable of {name} tied low")

    with open(arguments.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
