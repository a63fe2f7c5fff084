#!/usr/bin/env python3
"""Checks the floorplan rules of the block on a placed DEF."""

import argparse
import bisect
import math
import re
import sys

NORTH_PORTS = re.compile(r"^(span_|clk$|rst_n$|scan_|test_mode$)")
SOUTH_PORTS = re.compile(r"^pix_")
WEST_PORTS = re.compile(r"^axi_")
EAST_PORTS = re.compile(r"^ring_")
CENTRE_PORTS = re.compile(r"^(span_|clk$|rst_n$)")
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYERS = SIGNAL_LAYERS | {"TopMetal1"}
ROTATED = {"W", "E", "FW", "FE"}
FLOP = re.compile(r"^sg13g2_df")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BANK = re.compile(r"lane[^0-9]*([0-9]+).*bank[^0-9]*([0-9]+)")
SPARE = re.compile(r"^spare_([a-z]+)_([0-9]+)_")
RULES = ("placed", "rotation", "orientation", "halo", "utilization", "spares", "pins", "layers", "scan")


class CheckError(Exception):
    """An input that can't be read, which is never a pass."""


def statements(path):
    """Yields the DEF text as statements, each ended by a semicolon or an END line of its own."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")
    for part in text.split(";"):
        lines = part.strip().splitlines()
        while lines and lines[0].startswith("END "):
            yield lines.pop(0).strip()
        part = "\n".join(lines).strip()
        if part:
            yield part


def read_lef(paths):
    sites = {}
    macros = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CheckError(f"can't read {path}: {error.strerror}")
        macro = site = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = {"size": None, "class": None, "pins": []}
                macros[words[1]] = macro
            elif words[0] == "SITE" and macro is None:
                site = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro is not None:
                    macro["size"] = size
                elif site is not None:
                    sites[site] = size
            elif words[0] == "CLASS" and macro is not None and macro["class"] is None:
                macro["class"] = words[1]
            elif words[0] == "PIN" and macro is not None:
                pin = {"name": words[1], "use": "SIGNAL", "rects": []}
                macro["pins"].append(pin)
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "RECT" and pin is not None:
                pin["rects"].append(tuple(float(word) for word in words[1:5]))
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin["name"]:
                    pin = None
                elif macro is not None and words[1] in macros and macros[words[1]] is macro:
                    macro = None
                elif words[1] == site:
                    site = None
    return sites, macros


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "special_layers": set(),
              "net_layers": set(), "connected": set(), "outputs": {}, "units": None, "die": None}
    section = None
    for statement in statements(path):
        words = statement.split()
        head = words[0]
        if section is None:
            if head == "UNITS":
                design["units"] = float(words[3])
            elif head == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?[0-9.]+$", word)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif head == "ROW":
                design["rows"].append(words)
            elif head in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                section = head
            continue
        if head == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if head != "-":
            continue
        if section == "COMPONENTS":
            component = {"master": words[2], "status": None, "location": None, "orient": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    component["status"] = word
                    component["location"] = (float(words[index + 2]), float(words[index + 3]))
                    component["orient"] = words[index + 5]
            design["components"][unescape(words[1])] = component
        elif section == "PINS":
            pin = {"net": None, "use": "SIGNAL", "layers": set(), "location": None, "orient": None}
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    pin["layers"].add(words[index + 1])
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin["location"] = (float(words[index + 2]), float(words[index + 3]))
                    pin["orient"] = words[index + 5]
            design["pins"][unescape(words[1])] = pin
        elif section == "SPECIALNETS":
            design["special_layers"].update(routed_layers(words))
        elif section == "NETS":
            design["net_layers"].update(routed_layers(words))
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
                if instance != "PIN":
                    design["connected"].add((unescape(instance), pin))
                    if pin == "Q":
                        design["outputs"][unescape(instance)] = unescape(words[1])
    if design["units"] is None or design["die"] is None:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    return design


def routed_layers(words):
    layers = set()
    for index, word in enumerate(words[:-1]):
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and not words[index + 1].startswith("("):
            layers.add(words[index + 1])
    return layers


def unescape(name):
    return name.replace("\\", "")


def read_netlist(path):
    masters = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")
    for master, name in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(", text, re.M):
        masters[unescape(name)] = master
    if not masters:
        raise CheckError(f"{path} holds no cell instances")
    return masters


def listed_rules(path, step):
    """Rules that the pending list lets miss in this step, each under its row STEP-RULE."""
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return set()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")
    rules = set()
    for line in lines:
        words = line.split()
        if not words or not words[0].startswith(f"{step}-"):
            continue
        rule = words[0][len(step) + 1:]
        if rule not in RULES:
            raise CheckError(f"{path} lists {words[0]}, but the check has no rule {rule}")
        rules.add(rule)
    return rules


def transform(rect, orient, width, height):
    """Places a LEF rectangle of a macro of the given size by a DEF orientation, at the origin."""
    x0, y0, x1, y1 = rect
    if orient in ("N", "W", "E"):
        return rect
    if orient == "FS":
        return (x0, height - y1, x1, height - y0)
    if orient == "S":
        return (width - x1, height - y1, width - x0, height - y0)
    if orient == "FN":
        return (width - x1, y0, width - x0, y1)
    return rect


def distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return math.hypot(dx, dy)


def farthest_site(rows, centres, step, low=-math.inf, high=math.inf):
    """Row site farthest from its nearest point of centres, as (distance, x, y), sampling every
    step um along each row between x low and high."""
    centres = sorted(centres)
    xs = [x for x, _ in centres]
    farthest = (0.0, None, None)
    for left, bottom, right, top in rows:
        y = (bottom + top) / 2
        x = left + step / 2
        while x < right:
            if not low <= x < high:
                x += step
                continue
            index = bisect.bisect_left(xs, x)
            best = float("inf")
            for direction in (range(index, len(centres)), range(index - 1, -1, -1)):
                for number in direction:
                    dx = centres[number][0] - x
                    if dx * dx >= best:
                        break
                    best = min(best, dx * dx + (centres[number][1] - y) ** 2)
            if best > farthest[0] ** 2:
                farthest = (math.sqrt(best), x, y)
            x += step
    return farthest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, before scan")
    parser.add_argument("--halo", type=float, default=40.0)
    parser.add_argument("--util-min", type=float, default=55.0)
    parser.add_argument("--util-max", type=float, default=65.0)
    parser.add_argument("--spare-reach", type=float,
                        help="most um from any row site to the centre of a spare group, which must exist")
    parser.add_argument("--key", help="step whose rows STEP-RULE in the pending list let that rule miss")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    listed = listed_rules(args.pending, args.key) if args.key else set()

    sites, masters = read_lef(args.lef)
    design = read_def(args.def_file)
    netlist = read_netlist(args.netlist)
    units = design["units"]
    die = tuple(value / units for value in design["die"])
    results = []

    def rule(name, failures, passed):
        results.append((name, failures, passed))

    def box(component):
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise CheckError(f"no LEF size for {component['master']}")
        width, height = master["size"]
        if component["orient"] in ROTATED:
            width, height = height, width
        x, y = (value / units for value in component["location"])
        return (x, y, x + width, y + height)

    unplaced = [name for name, component in design["components"].items() if component["location"] is None]
    rule("placed", [f"{len(unplaced)} components unplaced, such as {unplaced[0]}"] if unplaced else [],
         f"{len(design['components'])} components placed")

    # Banks
    banks = {}
    for name, component in design["components"].items():
        if masters.get(component["master"], {}).get("class") == "BLOCK":
            banks[name] = component
    if not banks:
        raise CheckError("the DEF holds no macros")
    boxes = {name: box(component) for name, component in banks.items()}
    middle = (die[1] + die[3]) / 2

    failures = [f"{name} is turned by 90 degrees ({component['orient']})"
                for name, component in banks.items() if component["orient"] in ROTATED]
    rule("rotation", failures, f"no macro of {len(banks)} is turned by 90 degrees")

    failures = []
    for name, component in banks.items():
        master = masters[component["master"]]
        width, height = master["size"]
        rects = [transform(rect, component["orient"], width, height)
                 for pin in master["pins"] if pin["use"] == "SIGNAL" for rect in pin["rects"]]
        pins_low = max(rect[3] for rect in rects) < height / 2
        pins_high = min(rect[1] for rect in rects) > height / 2
        north = (boxes[name][1] + boxes[name][3]) / 2 > middle
        wanted = "N" if north else "FS"
        if component["orient"] != wanted:
            failures.append(f"{name} in the {'north' if north else 'south'} row is {component['orient']}, not {wanted}")
        if not (pins_low if north else pins_high):
            failures.append(f"{name} has its pins away from the middle band")
    rule("orientation", failures, "north row R0 and south row MX, pins facing the middle band")

    failures = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            gap = distance(boxes[first], boxes[second])
            if gap < args.halo - 1e-6:
                failures.append(f"{first} and {second} are {gap:.2f} um apart")
    cells_near = []
    for name, component in design["components"].items():
        if name in banks or component["location"] is None:
            continue
        cell = box(component)
        for bank, bank_box in boxes.items():
            if distance(cell, bank_box) < args.halo - 1e-6:
                cells_near.append(f"{name} lies {distance(cell, bank_box):.2f} um from {bank}")
                break
    failures += cells_near[:10] + ([f"and {len(cells_near) - 10} more cells"] if len(cells_near) > 10 else [])
    row_area = 0.0
    row_boxes = []
    for words in design["rows"]:
        site_width, site_height = sites[words[2]]
        x, y = float(words[3]) / units, float(words[4]) / units
        across, up = int(words[7]), int(words[9])
        row_box = (x, y, x + across * site_width, y + up * site_height)
        row_boxes.append(row_box)
        row_area += across * up * site_width * site_height
        for bank, bank_box in boxes.items():
            if distance(row_box, bank_box) < args.halo - 1e-6:
                failures.append(f"row {words[1]} lies {distance(row_box, bank_box):.2f} um from {bank}")
    rule("halo", failures, f"macros, rows and cells keep {args.halo:g} um from every macro")

    # Utilization over the rows that the halos and channels leave
    cell_area = 0.0
    missing = []
    for name, master in netlist.items():
        if masters.get(master, {}).get("class") == "BLOCK":
            continue
        twin = re.sub(r"^sg13g2_df", "sg13g2_sdf", master)
        if twin not in masters:
            missing.append(twin)
            continue
        width, height = masters[twin]["size"]
        cell_area += width * height
    if missing:
        raise CheckError(f"no LEF size for {missing[0]}")
    # Spare cells count apart, and the limits hold with them and without them
    groups = {}
    for name, component in design["components"].items():
        found = SPARE.search(name)
        if found:
            groups.setdefault(found.groups(), []).append(box(component))
    spare_area = sum((cell[2] - cell[0]) * (cell[3] - cell[1]) for cells in groups.values() for cell in cells)
    spare_cells = sum(len(cells) for cells in groups.values())
    utilization = 100.0 * cell_area / row_area if row_area else float("inf")
    with_spares = 100.0 * (cell_area + spare_area) / row_area if row_area else float("inf")
    figures = [(utilization, " without spares"), (with_spares, " with spares")] if spare_cells else [(utilization, "")]
    failures = [f"{figure:.1f}%{label} lies outside {args.util_min:g} to {args.util_max:g}%"
                for figure, label in figures if not args.util_min <= figure <= args.util_max]
    figures = f"{cell_area:.0f} um2 of scan netlist cells over {row_area:.0f} um2 of rows"
    if spare_cells:
        figures = (f"{utilization:.1f}% without spares, {with_spares:.1f}% with {spare_cells} spare cells of "
                   f"{spare_area:.0f} um2 ({figures})")
    else:
        figures = f"{utilization:.1f}% ({figures})"
    rule("utilization", failures, figures)

    # Reach of the spare groups
    # A metal change puts a register onto a spare flop, whose output net takes the register's name
    stand_ins = {}
    for name, net in design["outputs"].items():
        component = design["components"].get(name)
        if SPARE.match(name) and component and SCAN_FLOP.search(component["master"]) and not net.startswith("scan_"):
            stand_ins[net] = name
    if groups or args.spare_reach is not None:
        zones = {}
        centres = []
        for (zone, _), cells in groups.items():
            zones[zone] = zones.get(zone, 0) + 1
            centres.append(((min(cell[0] for cell in cells) + max(cell[2] for cell in cells)) / 2,
                            (min(cell[1] for cell in cells) + max(cell[3] for cell in cells)) / 2))
        summary = ", ".join(f"{count} {zone}" for zone, count in sorted(zones.items()))
        if not centres:
            rule("spares", ["no spare cells in the layout"], "")
        else:
            reach, x, y = farthest_site(row_boxes, centres, 1.92)
            taken = [name for name in design["components"] if SPARE.match(name)
                     and ((name, "Y") in design["connected"] or (name, "X") in design["connected"]
                          or name in stand_ins.values())]
            text = (f"{len(centres)} groups ({summary}), {spare_cells} cells"
                    + (f", {len(taken)} of them taken by metal changes" if taken else "")
                    + f"; the farthest row site, at {x:.0f} {y:.0f} um, lies {reach:.0f} um from a group's centre")
            # The lowest row runs beside the south banks only, so its two parts mark the strip's ends
            lowest = sorted(row for row in row_boxes if row[1] == min(box[1] for box in row_boxes))
            if len(lowest) == 2:
                parts = [("west end", -math.inf, lowest[0][2]), ("lane band", lowest[0][2], lowest[1][0]),
                         ("east end", lowest[1][0], math.inf)]
                text += " (" + ", ".join(f"{name} {farthest_site(row_boxes, centres, 1.92, low, high)[0]:.0f} um"
                                         for name, low, high in parts) + ")"
            failures = []
            if args.spare_reach is not None and reach > args.spare_reach:
                failures.append(f"{text}, over {args.spare_reach:g} um")
            rule("spares", failures, text)

    # Pins
    failures = []
    tolerance = 1.0
    lanes = {}
    for name in banks:
        found = BANK.search(name)
        if not found:
            failures.append(f"macro {name} names no lane and bank")
            continue
        lanes.setdefault(int(found.group(1)), {})[int(found.group(2))] = boxes[name]
    centre = len(lanes) // 2
    signal_pins = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signal_pins += 1
        if pin["location"] is None:
            failures.append(f"{name} is not placed")
            continue
        x, y = (value / units for value in pin["location"])
        edge = {"north": abs(y - die[3]) < tolerance, "south": abs(y - die[1]) < tolerance,
                "west": abs(x - die[0]) < tolerance, "east": abs(x - die[2]) < tolerance}
        for pattern, side in ((NORTH_PORTS, "north"), (SOUTH_PORTS, "south"),
                              (WEST_PORTS, "west"), (EAST_PORTS, "east")):
            if pattern.search(name) and not edge[side]:
                failures.append(f"{name} is not on the {side} edge")
        if not any(pattern.search(name) for pattern in (NORTH_PORTS, SOUTH_PORTS, WEST_PORTS, EAST_PORTS)):
            failures.append(f"{name} has no edge in the plan")
        if CENTRE_PORTS.search(name) and centre in lanes and {0, 1} <= set(lanes[centre]):
            if not lanes[centre][0][2] < x < lanes[centre][1][0]:
                failures.append(f"{name} is outside the centre channel of the north row")
        bit = re.match(r"^pix_(data|mask)\[([0-9]+)\]$", name)
        if bit:
            lane = int(bit.group(2)) // 32 if bit.group(1) == "data" else int(bit.group(2))
            group = lanes.get(lane, {})
            if {2, 3} <= set(group) and not group[2][2] < x < group[3][0]:
                failures.append(f"{name} is outside the channel between lane {lane}'s south banks")
    rule("pins", failures, f"{signal_pins} signal pins on their edges and channels")

    # Layers
    failures = []
    for name, pin in design["pins"].items():
        allowed = SUPPLY_LAYERS if pin["use"] in ("POWER", "GROUND") else SIGNAL_LAYERS
        for layer in pin["layers"] - allowed:
            failures.append(f"pin {name} on {layer}")
    for layer in design["special_layers"] - SUPPLY_LAYERS:
        failures.append(f"supply wires on {layer}")
    for layer in design["net_layers"] - SIGNAL_LAYERS:
        failures.append(f"signal wires on {layer}")
    rule("layers", failures, "signals on Metal1 to Metal5, supply up to TopMetal1, nothing on TopMetal2")

    # Scan flops
    failures = []
    flops = [name for name, master in netlist.items() if FLOP.search(master)]
    for name in flops:
        component = design["components"].get(name)
        if component is None and name.split("$")[0] in stand_ins:
            continue
        if component is None:
            failures.append(f"flop {name} of the netlist is missing")
        elif not SCAN_FLOP.search(component["master"]):
            failures.append(f"flop {name} is a {component['master']}")
    plain = [name for name, component in design["components"].items() if FLOP.search(component["master"])]
    failures += [f"{name} is no scan flop" for name in plain if name not in flops]
    scan = [name for name, component in design["components"].items() if SCAN_FLOP.search(component["master"])]
    if not scan:
        failures.append("no scan flop in the layout")
    for name in scan:
        for pin in ("SCD", "SCE"):
            if (name, pin) not in design["connected"]:
                failures.append(f"{name} has {pin} open")
    rule("scan", failures[:20] + ([f"and {len(failures) - 20} more"] if len(failures) > 20 else []),
         f"{len(scan)} scan flops, each with SCD and SCE connected"
         + (f", {len(stand_ins)} registers on spare flops" if stand_ins else ""))

    # A listed rule's miss is reported under its key and leaves the exit code alone
    failed = 0
    for name, failures, passed in results:
        key = f"{args.key}-{name}"
        if failures and name in listed:
            for failure in failures:
                print(f"PENDING {key}: {failure}")
        elif failures:
            failed += 1
            for failure in failures:
                print(f"FAIL {name}: {failure}")
        elif name in listed:
            print(f"PASS {name}: {passed}; {args.pending} still lists {key}")
        else:
            print(f"PASS {name}: {passed}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"ERROR {error}")
        sys.exit(2)
    except Exception as error:
        print(f"ERROR the check broke down: {error!r}")
        sys.exit(2)
