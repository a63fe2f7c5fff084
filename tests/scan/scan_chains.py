#!/usr/bin/env python3
"""Traces the scan chains of a flat netlist from scan_in[k] to scan_out[k]."""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
BUFFER = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
SEQUENTIAL = re.compile(r"^sg13g2_(df|sdf|dl[hl])")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        self.aliases = defaultdict(list)
        text = open(path).read()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in re.split(r";\s*\n", body):
            statement = statement.strip()
            if not statement:
                continue
            match = re.match(r"^(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
            if match:
                self.add_port(match)
                continue
            # A port driven by a net of another name is written as an assign
            match = re.match(r"^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[A-Za-z_\\][^\s']*)$", statement)
            if match and self.ports.get(match.group(1).strip()) == "output":
                self.aliases[match.group(2).strip()].append(match.group(1).strip())
                continue
            if statement.startswith("assign"):
                raise SystemExit(f"unexpected statement: {statement[:80]}")
            if statement.startswith("wire"):
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise SystemExit(f"unparsed statement: {statement[:80]}")
            cell, name, connections = match.groups()
            name = name.strip()
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, net in CONNECTION.findall(connections):
                net = net.strip()
                if not net:
                    continue
                self.pins[name][pin] = net
                if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def add_port(self, match):
        direction, _, high, low, name = match.groups()
        bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
        for bit in bits:
            self.ports[bit] = direction

    def next_scan_inputs(self, net):
        """SCD pins and scan outputs reached from a net through buffers and inverters, with parity."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.ports.get(current) == "output" and current.startswith("scan_out["):
                found.append((current, None, parity))
            for port in self.aliases.get(current, []):
                stack.append((port, parity))
            for name, pin in self.loads.get(current, []):
                cell = self.cells[name]
                if pin == "SCD" and SCAN_FLOP.match(cell):
                    found.append((name, pin, parity))
                elif pin == "A" and BUFFER.match(cell):
                    stack.append((self.pins[name]["X"], parity))
                elif pin == "A" and INVERTER.match(cell):
                    stack.append((self.pins[name]["Y"], parity ^ 1))
        return found

    def clock_root(self, name):
        """Port that clocks an instance, through buffers, inverters and clock gates, with parity."""
        net = self.pins[name]["CLK"]
        parity = 0
        for _ in range(100):
            if net in self.ports:
                return net, parity
            if net not in self.driver:
                return f"undriven {net}", parity
            driver, _ = self.driver[net]
            cell = self.cells[driver]
            if BUFFER.match(cell):
                net = self.pins[driver]["A"]
            elif INVERTER.match(cell):
                net = self.pins[driver]["A"]
                parity ^= 1
            elif CLOCK_GATE.match(cell):
                net = self.pins[driver]["CLK"]
            else:
                return f"logic {driver} ({cell})", parity
        return f"loop at {net}", parity


def trace_chain(netlist, chain):
    """Flops of chain k in shift order, the overall inversion and an error text or None."""
    net = f"scan_in[{chain}]"
    flops = []
    parity = 0
    while True:
        found = netlist.next_scan_inputs(net)
        if len(found) != 1:
            names = ", ".join(item[0] for item in found) or "nothing"
            return flops, parity, f"after {len(flops)} flops {net} reaches {names}"
        name, pin, step = found[0]
        parity ^= step
        if pin is None:
            if name != f"scan_out[{chain}]":
                return flops, parity, f"ends on {name}"
            return flops, parity, None
        if name in flops:
            return flops, parity, f"loops at {name}"
        flops.append(name)
        net = netlist.pins[name].get("Q")
        if net is None:
            return flops, parity, f"{name} has no Q connection"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=COUNT",
                        help="chains expected on a clock port")
    parser.add_argument("--hex", help="chain lengths and inversions for the testbench, written only on a pass")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    failures = []
    expected = {item.split("=")[0]: int(item.split("=")[1]) for item in arguments.clock}
    flops = {name for name, cell in netlist.cells.items() if SEQUENTIAL.match(cell)}
    owner = {}
    chain_clock = {}
    rows = []

    # Chains in shift order
    for chain in range(arguments.chains):
        members, parity, error = trace_chain(netlist, chain)
        if error:
            failures.append(f"chain {chain}: {error}")
        roots = defaultdict(int)
        for name in members:
            if name in owner:
                failures.append(f"{name} is on chains {owner[name]} and {chain}")
            owner[name] = chain
            root, edge = netlist.clock_root(name)
            roots[root if edge == 0 else f"inverted {root}"] += 1
        if len(roots) != 1:
            failures.append(f"chain {chain}: clocks {dict(roots)}")
        clock = next(iter(roots)) if roots else "none"
        chain_clock[chain] = clock
        if members and "first_stage" in members[-1]:
            failures.append(f"chain {chain} ends on a synchronizer's first stage {members[-1]}")
        rows.append((chain, len(members), parity, clock))
        print(f"chain {chain:2d}  {len(members):5d} flops  {'inverting' if parity else 'in phase':9s}  {clock}")

    # Every flop on a chain, chains per clock, paint chains balanced
    for name in sorted(flops - set(owner)):
        failures.append(f"{name} ({netlist.cells[name]}) is on no chain")
    for clock, count in expected.items():
        found = sum(1 for value in chain_clock.values() if value == clock)
        if found != count:
            failures.append(f"{found} chains on {clock}, expected {count}")
    for clock in expected:
        lengths = [length for _, length, _, root in rows if root == clock]
        if lengths and max(lengths) - min(lengths) > 1:
            failures.append(f"chains on {clock} range from {min(lengths)} to {max(lengths)} flops")

    print(f"{len(flops)} flops, {len(owner)} on chains")
    if arguments.hex and not failures:
        with open(arguments.hex, "w") as output:
            for _, length, parity, _ in rows:
                output.write(f"{parity << 16 | length:05x}\n")

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    print("SCAN TRACE " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
