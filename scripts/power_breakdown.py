#!/usr/bin/env python3
"""Workload power of one revision by group and by unit, and the clock gating behind it."""

import argparse
import json
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
CLOCK_TREE = re.compile(r"^(clk_tap|clk_branch_|clk_root|clk_early|clk_bank|clkbuf_)")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
REGISTER = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = "sg13g2_slgcp_1"
PARTS = ("internal", "switching", "leakage")


class Failure(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        raise Failure(str(error))


def read_power(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failure(f"{path}: unexpected header")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            rows[fields[0]] = (fields[1], *(float(value) for value in fields[2:5]))
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    lines = read_text(path).splitlines()
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(lines, 1):
        match = pattern.match(line)
        if match:
            try:
                activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line: {line}")
            continue
        # The file ends with the loop that applies the values, which holds no values itself.
        rest = lines[number - 1:]
        if not line.startswith("foreach ") or not any("::so::activity" in text for text in rest) \
                or any(text.startswith("set ") for text in rest):
            raise Failure(f"{path}:{number}: unparsed line: {line}")
        break
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def read_netlist(path):
    """Cells as {name: (cell, {pin: [nets]})}, input and output ports as sets."""
    text = read_text(path)
    header = re.search(r"^module\s+\S+\s*\(.*?\);", text, re.S | re.M)
    end = text.rfind("endmodule")
    if not header or end < 0:
        raise Failure(f"{path}: no module")
    cells = {}
    inputs = set()
    outputs = set()
    for statement in text[header.end():end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        instance = re.match(r"^(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        port_net = re.match(r"^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[A-Za-z_][^\s']*)$", statement)
        if port_net and unescape(port_net.group(1)) in outputs:
            # An output port driven by a net of another name drives no cell
            continue
        if declaration:
            kind, bus, high, low, name = declaration.groups()
            bits = [name] if not bus else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            {"input": inputs, "output": outputs}.get(kind, set()).update(bits)
        elif instance:
            cell, name, body = instance.groups()
            pins = {}
            for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", body):
                pins[pin] = [unescape(net.strip()) for net in nets.strip().strip("{}").split(",") if net.strip()]
            if re.sub(r"\.(\w+)\(([^()]*)\)|[\s,]", "", body):
                raise Failure(f"{path}: unparsed connections of {name}")
            cells[unescape(name)] = (cell, pins)
        else:
            raise Failure(f"{path}: unparsed statement: {statement[:80]}")
    if not cells:
        raise Failure(f"{path}: no cells")
    return cells, inputs, outputs


def name_unit(name):
    path = name.split(".")[:-1]
    if not path:
        return "top"
    if path[0].startswith("g_lane["):
        depth = 3 if len(path) > 2 and path[1] == "u_lane" else 2
        return re.sub(r"\[\d+\]$", "", ".".join(path[:depth]))
    return path[0]


class Design:
    def __init__(self, cells, inputs, outputs):
        self.cells = cells
        self.inputs = inputs
        self.outputs = outputs
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in cells.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append(name)
        self.served = {}

    def net_units(self, net):
        if net not in self.served:
            self.served[net] = set()
            units = {"ports"} if net in self.outputs else set()
            for load in self.loads[net]:
                units |= self.cell_units(load)
            self.served[net] = units
        return self.served[net]

    def cell_units(self, name):
        if "." in name or re.match(r"^_\d+_$", name):
            return {name_unit(name)}
        units = set()
        for pin, nets in self.cells[name][1].items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    units |= self.net_units(net)
        return units

    def unit(self, name):
        units = self.cell_units(name)
        return units.pop() if len(units) == 1 else "several units" if units else "no loads"

    def clock_source(self, net):
        """The clock gate or port behind a clock net, through buffers and inverters."""
        while net not in self.inputs:
            if net not in self.driver:
                raise Failure(f"clock net {net} has no driver")
            name, pin = self.driver[net]
            cell, pins = self.cells[name]
            if cell == CLOCK_GATE:
                return name
            if not BUFFER.match(cell):
                raise Failure(f"clock net {net} comes from {name} ({cell})")
            net = pins["A"][0]
        return net


def group(name, cell):
    if cell == CLOCK_GATE or (CLOCK_TREE.match(name) and BUFFER.match(cell)):
        return "clock network"
    if REGISTER.match(cell):
        return "registers"
    if cell.startswith("RM_"):
        return "SRAM macros"
    if cell.startswith("sg13g2_"):
        return "combinational logic"
    raise Failure(f"{name} is a {cell}, of no group")


def power_table(title, label, sums, total):
    lines = [title, "", f"{label:<28} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10} {'share':>7}"]
    for key, parts in sums:
        whole = sum(parts)
        lines.append(f"{key:<28} " + " ".join(f"{1e3 * part:10.3f}" for part in parts)
                     + f" {1e3 * whole:10.3f} {100 * whole / total:6.1f}%")
    return lines


def toggles(activity, key):
    if key not in activity:
        raise Failure(f"no activity for {key}")
    return activity[key][0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="the sign-off's folder of one revision")
    parser.add_argument("netlist", help="the revision's final netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    power_path = f"{arguments.signoff}/power/instances.tsv"
    activity_path = f"{arguments.signoff}/activity/activity.tcl"
    report_path = f"{arguments.signoff}/report.json"
    rows = read_power(power_path)
    activity = read_activity(activity_path)
    try:
        report = json.loads(read_text(report_path))
        reported_mw = float(report["figures"]["power_mw"])
        workload_ns = float(report["figures"]["workload_ns"])
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{report_path}: no power_mw or workload_ns ({error})")
    corner = re.search(r"_(typ|slow|fast)_(\d+)p(\d+)V_(m?)(\d+)C\.lib", read_text(f"{arguments.signoff}/power/power.tcl"))
    if not corner:
        raise Failure(f"{arguments.signoff}/power/power.tcl names no corner")
    kind, volts, decimals, minus, degrees = corner.groups()
    kind = {"typ": "typical"}.get(kind, kind)
    corner = f"{kind} corner ({volts}.{decimals} V, {'-' if minus else ''}{degrees} C)"
    design = Design(*read_netlist(arguments.netlist))

    # Every cell of the netlist has its power, and only fillers have no cell
    missing = [name for name in design.cells if name not in rows]
    extra = [name for name, row in rows.items() if name not in design.cells and not row[0].startswith("sg13g2_fill")]
    if missing or extra:
        raise Failure(f"{len(missing)} cells without power (first {missing[:3]}), "
                      f"{len(extra)} rows of no cell (first {extra[:3]})")

    # Power by group and by unit
    groups = defaultdict(lambda: [0.0] * 3)
    units = defaultdict(lambda: [0.0] * 3)
    for name, (cell, *parts) in rows.items():
        for index, part in enumerate(parts):
            groups[group(name, cell)][index] += part
            if name in design.cells:
                units[design.unit(name)][index] += part
    total = sum(sum(parts) for parts in groups.values())
    if abs(1e3 * total - reported_mw) > 0.001 * reported_mw:
        raise Failure(f"the groups add up to {1e3 * total:.3f} mW, the report gives {reported_mw:.3f} mW")

    out = [f"Workload power from {power_path}",
           f"at the {corner}, with the activity of {activity_path} ({workload_ns:.0f} ns of workload),",
           f"against {report_path}, written by scripts/power_breakdown.py", ""]
    order = ("clock network", "registers", "combinational logic", "SRAM macros")
    out += power_table("Power by group (mW)", "group", [(key, groups[key]) for key in order], total)
    out += [f"{'all':<28} " + " ".join(f"{1e3 * sum(groups[key][index] for key in order):10.3f}" for index in range(3))
            + f" {1e3 * total:10.3f}", f"{'report power_mw':<28} {'':>32} {reported_mw:10.3f}", ""]
    out += power_table("Power by unit (mW), largest first. A cell whose name gives no unit counts for that of its loads.",
                       "unit", sorted(units.items(), key=lambda item: -sum(item[1])), total)

    # Clock gating
    # Each register's clock pin is traced back through buffers and inverters to a clock gate or a
    # clock port, and each gate's clock pin to its port.
    gated = defaultdict(list)
    roots = {}
    registers = {name: pins for name, (cell, pins) in design.cells.items() if REGISTER.match(cell)}
    for name, pins in registers.items():
        source = design.clock_source(pins["CLK"][0])
        if source in design.cells:
            gated[source].append(name)
            roots[name] = design.clock_source(design.cells[source][1]["CLK"][0])
        else:
            roots[name] = source
    gates = [name for name, (cell, pins) in design.cells.items() if cell == CLOCK_GATE]
    off = {}
    for gate in gates:
        clock = toggles(activity, f"{gate}.CLK")
        off[gate] = 1 - toggles(activity, f"{gate}.GCLK") / clock if clock else 0.0
    behind = sum(len(flops) for flops in gated.values())
    saved = sum(len(flops) * off[gate] for gate, flops in gated.items())
    out += ["", "Clock gating at the workload", "",
            f"{behind} of {len(registers)} register clock pins ({100 * behind / len(registers):.1f}%) are behind "
            f"{len(gates)} clock gates, which are off in {100 * saved / behind:.1f}% of cycles, flop-weighted.", "",
            f"{'gate':<48} {'flops':>6} {'off':>7}"]
    for gate in sorted(gates):
        out.append(f"{gate:<48} {len(gated[gate]):6d} {100 * off[gate]:6.1f}%")
    lanes = defaultdict(lambda: [0, 0.0])
    for gate, flops in gated.items():
        lane = re.match(r"^(g_lane\[\d+\])\.", gate)
        if lane:
            lanes[lane.group(1)][0] += len(flops)
            lanes[lane.group(1)][1] += len(flops) * off[gate]
    out += ["", f"{'lane':<12} {'flops behind gates':>18} {'off, flop-weighted':>19}"]
    for lane, (flops, weighted) in sorted(lanes.items()):
        out.append(f"{lane:<12} {flops:18d} {100 * weighted / flops:18.1f}%")

    # Registers that hold still while clocked
    # A register's cycles are those of its clock port. Clocked is the share of cycles in which its
    # clock pin gets an edge, changed the share in which its output changes (Q toggles per cycle).
    per_unit = defaultdict(lambda: [0, 0.0, 0.0])
    for name, pins in registers.items():
        cycles = toggles(activity, roots[name]) / 2
        if not cycles:
            raise Failure(f"clock {roots[name]} of {name} never toggles")
        record = per_unit[name_unit(name)]
        record[0] += 1
        record[1] += toggles(activity, f"{name}.CLK") / 2 / cycles
        record[2] += toggles(activity, f"{name}.Q") / cycles
    out += ["", "Register activity by unit, most clocked cycles without a change first", "",
            f"{'unit':<28} {'flops':>6} {'clocked':>8} {'changed':>8} {'held while clocked':>19}"]
    for unit, (flops, clocked, changed) in sorted(per_unit.items(), key=lambda item: item[1][2] - item[1][1]):
        held = 1 - changed / clocked if clocked else 0.0
        out.append(f"{unit:<28} {flops:6d} {100 * clocked / flops:7.1f}% {100 * changed / flops:7.1f}% {100 * held:18.1f}%")

    with open(arguments.out, "w") as table:
        table.write("\n".join(out) + "\n")
    print(f"power_breakdown: {1e3 * total:.3f} mW of {len(rows)} instances, report {reported_mw:.3f} mW")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        sys.exit(f"power_breakdown: {failure}")
