#!/usr/bin/env python3
"""Draws the routed block from its DEF: cells coloured by unit, the SRAM banks and the ports."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from check_floorplan import CheckError, read_lef

SPARE = 0xff0000

# Units by instance name, first match wins
LANE_UNITS = [
    ("coordinate", r"^g_lane\[\d+\]\.u_lane\.u_coord\.", 0x6baed6),
    ("tag lookup", r"^g_lane\[\d+\]\.u_lane\.u_lookup\.", 0x08519c),
    ("bank capture", r"^g_lane\[\d+\]\.u_lane\.g_bank\[", 0xe7298a),
    ("quad gather", r"^g_lane\[\d+\]\.u_lane\.u_gather\.", 0x31a354),
    ("lane control", r"^g_lane\[\d+\]\.u_lane\.", 0xa1d99b),
    ("bilinear filter", r"^g_lane\[\d+\]\.u_filter\.", 0x756bb1),
    ("pixel output", r"^g_lane\[\d+\]\.u_output\.", 0xc6b7e2),
]
WALKER_UNITS = [
    ("span input and walker", r"^(u_span_input|u_span_walker)\.", 0xf2d024),
    ("group broadcast, control", r"^(u_group_broadcast|u_group_control)\.", 0xa6761d),
]
CACHE_UNITS = [
    ("miss queue", r"^u_miss_queue\.", 0xd62728),
    ("tag store", r"^u_tag_store\.", 0xff9896),
    ("read tracker", r"^u_read_tracker\.", 0x8c564b),
    ("fill convert", r"^u_fill_convert\.", 0xff7f0e),
    ("fill bus", r"^u_fill_bus\.", 0xffc27a),
]
RING_UNITS = [
    ("status counters", r"^u_config_sync\.u_status_counters\.", 0x1b6b6b),
    ("config sync", r"^u_config_sync\.", 0x17becf),
    ("config divider", r"^u_config_divider\.", 0xf781bf),
    ("ring node", r"^u_ring_node\.", 0x2ca089),
]
OTHER_UNITS = [
    ("clock tree", r"^(clkbuf_|clk_bank|clk_early|clkload)", 0x000000),
    ("repair and port buffers", r"^(rebuffer|fanout|hold|load_slew|split|wire|input|output)\d+$", 0x8a8a8a),
    ("spare cells, each group framed", r"^spare_", SPARE),
    ("logic with no unit name", r"", 0xcfcfcf),
]
LEGEND_COLUMNS = [
    ("EACH LANE", LANE_UNITS),
    ("SPAN WALKER", WALKER_UNITS),
    ("CACHE AND FILL", CACHE_UNITS),
    ("RING", RING_UNITS),
    ("OTHER", OTHER_UNITS),
]
UNITS = [unit for _, column in LEGEND_COLUMNS for unit in column]
UNIT_PATTERNS = [re.compile(pattern) for _, pattern, _ in UNITS]

# Shared units that name each zone holding at least ZONE_SHARE of their cells
ZONE_SHARE = 0.4
ZONE_GROUPS = [
    ("CACHE AND FILL", {"miss queue", "tag store", "read tracker", "fill convert"}),
    ("SPAN WALKER", {"span input and walker", "group broadcast, control"}),
    ("RING", {"ring node", "config sync", "config divider", "status counters"}),
]

# Ports by interface, first match wins
INTERFACES = [
    ("scan", re.compile(r"^(scan_|test_mode$)"), 0x707070),
    ("span input", re.compile(r"^(span_|clk$|rst_n$)"), 0x000000),
    ("pixel output", re.compile(r"^pix_"), 0x000000),
    ("AXI4 read", re.compile(r"^axi_"), 0x000000),
    ("ring", re.compile(r"^ring_"), 0x000000),
]
PORT_LABELS = {"span input": "span input, clk, rst_n"}
LEFT_OUT = re.compile(r"^sg13g2_(fill|decap|antenna)")
BANK = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.g_bank\[(\d+)\]")
LANE_BIT = re.compile(r"^pix_(data|mask)\[(\d+)\]$")
SPARE_GROUP = re.compile(r"^(spare_[a-z]+_\d+)_")

BACKGROUND = 0xffffff
CORE = 0xf2f2f2
DIE_EDGE = 0x505050
MACRO = 0xdcdcdc
MACRO_EDGE = 0x303030
SPARE_EDGE = 0x000000
TEXT = 0x000000

DBU = 0.001
TEXT_HEIGHT = 26.0
PORT_LENGTH = 16.0
PORT_WIDTH = 1.25
# Spare groups are drawn this much larger than their cells, so that each shows at the picture's scale
SPARE_MARGIN = 6.0


def def_statements(path):
    """Yields the statements of the sections up to the end of PINS, reading line by line."""
    section = None
    statement = []
    try:
        file = open(path)
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")
    with file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" or words[0] == "DIEAREA":
                    yield None, words
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                elif words[0] in ("SPECIALNETS", "NETS"):
                    return
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += words
            if words[-1] == ";":
                yield section, statement
                statement = []


def read_design(path):
    design = {"units": None, "die": None, "components": [], "pins": []}
    for section, words in def_statements(path):
        if section is None and words[0] == "UNITS":
            design["units"] = float(words[3])
        elif section is None:
            numbers = [float(word) for word in words if re.match(r"^-?[0-9.]+$", word)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif section == "COMPONENTS" and words[0] == "-":
            location = orient = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    location = (float(words[index + 2]), float(words[index + 3]))
                    orient = words[index + 5]
            design["components"].append((words[1].replace("\\", ""), words[2], location, orient))
        elif section == "PINS" and words[0] == "-":
            if "SPECIAL" in words:
                continue
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    location = (float(words[index + 2]), float(words[index + 3]))
                    design["pins"].append((words[1].replace("\\", ""), location))
    if design["units"] is None or design["die"] is None:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    return design


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = DBU
        self.top = self.layout.create_cell("picture")
        self.layers = []
        self.generator = db.TextGenerator.default_generator()

    def layer(self, colour, frame=None, width=0):
        """Adds a layer drawn solid in colour. Layers added later are drawn on top."""
        number = len(self.layers) + 1
        index = self.layout.layer(number, 0)
        self.layers.append((number, colour, colour if frame is None else frame, width))
        return index

    def box(self, layer, left, bottom, right, top):
        self.top.shapes(layer).insert(db.DBox(left, bottom, right, top))

    def text(self, layer, string, x, y, centre=False, rotate=False):
        """Writes string with its baseline at y, starting or centred at x."""
        # The built-in font of the layout tool draws capitals 0.7 of its size high
        region = self.generator.text(string.upper(), DBU, TEXT_HEIGHT / 0.7)
        shift = -region.bbox().width() * DBU / 2 if centre else 0.0
        transform = db.DCplxTrans(1.0, 90.0 if rotate else 0.0, False, x, y) * db.DCplxTrans(shift, 0.0)
        self.top.shapes(layer).insert(region.transformed(transform.to_itrans(DBU)))

    def save(self, path, box, width):
        view = lay.LayoutView()
        view.set_config("background-color", f"#{BACKGROUND:06x}")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, line_width in self.layers:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 0
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = round(width * box.height() / box.width())
        view.save_image_with_options(path, width, height, 0, 3, 0, box, False)
        return height


def unit_of(name):
    return next(number for number, pattern in enumerate(UNIT_PATTERNS) if pattern.search(name))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    args = parser.parse_args()

    _, masters = read_lef(args.lef)
    design = read_design(args.def_file)
    scale = 1.0 / design["units"]
    die_left, die_bottom, die_right, die_top = (value * scale for value in design["die"])

    # Letters are 26 um high on a strip of 3.8 mm or wider and shrink with a narrower die, so that
    # the labels and the legend's columns keep clear of each other
    global TEXT_HEIGHT
    TEXT_HEIGHT = 26.0 * min(1.0, (die_right - die_left) / 3800.0)

    picture = Picture()
    core_layer = picture.layer(CORE, DIE_EDGE, 1)
    unit_layers = [picture.layer(colour) for _, _, colour in UNITS]
    macro_layer = picture.layer(MACRO, MACRO_EDGE, 1)
    spare_layer = picture.layer(SPARE, SPARE_EDGE, 1)
    text_layer = picture.layer(TEXT)
    port_layers = {name: picture.layer(colour) for name, _, colour in INTERFACES}

    picture.box(core_layer, die_left, die_bottom, die_right, die_top)

    # Cells
    counts = [0] * len(UNITS)
    centres = [[] for _ in UNITS]
    banks = []
    spares = {}
    for name, master_name, location, orient in design["components"]:
        if location is None:
            raise CheckError(f"{name} is not placed")
        if LEFT_OUT.search(master_name):
            continue
        master = masters.get(master_name)
        if master is None or master["size"] is None:
            raise CheckError(f"no LEF size for {master_name}")
        size_x, size_y = master["size"]
        if orient in ("W", "E", "FW", "FE"):
            size_x, size_y = size_y, size_x
        x, y = location[0] * scale, location[1] * scale
        if master["class"] == "BLOCK":
            banks.append((name, (x, y, x + size_x, y + size_y)))
            continue
        unit = unit_of(name)
        counts[unit] += 1
        centres[unit].append(x + size_x / 2)
        picture.box(unit_layers[unit], x, y, x + size_x, y + size_y)
        group = SPARE_GROUP.search(name)
        if group:
            box = spares.get(group.group(1), (x, y, x + size_x, y + size_y))
            spares[group.group(1)] = (min(box[0], x), min(box[1], y), max(box[2], x + size_x), max(box[3], y + size_y))

    for left, bottom, right, top in spares.values():
        picture.box(spare_layer, left - SPARE_MARGIN, bottom - SPARE_MARGIN, right + SPARE_MARGIN, top + SPARE_MARGIN)

    # Banks and their lanes
    lanes = {}
    for name, box in banks:
        picture.box(macro_layer, *box)
        match = BANK.search(name)
        if match is None:
            label = name.split(".")[-1]
        else:
            lane, bank = int(match.group(1)), int(match.group(2))
            label = f"lane {lane} bank {bank}"
            span = lanes.get(lane, (box[0], box[2]))
            lanes[lane] = (min(span[0], box[0]), max(span[1], box[2]))
        picture.text(text_layer, label, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2 - TEXT_HEIGHT / 2, centre=True)

    # Zones: the lanes' bank columns, with the die's ends to either side
    if not lanes:
        raise CheckError("no SRAM bank carries a lane number")
    ordered = sorted(lanes)
    zones = [[die_left, lanes[ordered[0]][0], []]]
    zones += [[*lanes[lane], [f"lane {lane}"]] for lane in ordered]
    zones.append([lanes[ordered[-1]][1], die_right, []])
    for group, members in ZONE_GROUPS:
        shares = [0] * len(zones)
        for number, (label, _, _) in enumerate(UNITS):
            if label in members:
                for x in centres[number]:
                    shares[min(range(len(zones)), key=lambda index: max(zones[index][0] - x, x - zones[index][1], 0.0))] += 1
        for zone, share in zip(zones, shares):
            if share >= ZONE_SHARE * sum(shares) > 0:
                zone[2].append(group)
    zone_y = die_top + 3.2 * TEXT_HEIGHT
    for left, right, names in zones:
        picture.box(text_layer, left + 4, zone_y, right - 4, zone_y + 2)
        picture.box(text_layer, left + 4, zone_y - 10, left + 6, zone_y + 2)
        picture.box(text_layer, right - 6, zone_y - 10, right - 4, zone_y + 2)
        picture.text(text_layer, ", ".join(names), (left + right) / 2, zone_y + 0.6 * TEXT_HEIGHT, centre=True)

    # Ports, drawn outward from the edge that holds them
    groups = {}
    handshakes = []
    for name, (x, y) in design["pins"]:
        x, y = x * scale, y * scale
        interface = next((label for label, pattern, _ in INTERFACES if pattern.search(name)), None)
        if interface is None:
            raise CheckError(f"port {name} belongs to no interface")
        distances = {"west": x - die_left, "east": die_right - x, "south": y - die_bottom, "north": die_top - y}
        side = min(distances, key=distances.get)
        if side == "west":
            box = (die_left - PORT_LENGTH, y - PORT_WIDTH, die_left, y + PORT_WIDTH)
        elif side == "east":
            box = (die_right, y - PORT_WIDTH, die_right + PORT_LENGTH, y + PORT_WIDTH)
        elif side == "south":
            box = (x - PORT_WIDTH, die_bottom - PORT_LENGTH, x + PORT_WIDTH, die_bottom)
        else:
            box = (x - PORT_WIDTH, die_top, x + PORT_WIDTH, die_top + PORT_LENGTH)
        picture.box(port_layers[interface], *box)

        match = LANE_BIT.search(name)
        if interface == "pixel output" and match is None:
            handshakes.append((name, side, x))
            continue
        label = interface
        if match is not None:
            lane = int(match.group(2)) // 32 if match.group(1) == "data" else int(match.group(2))
            label = f"pixel output lane {lane}"
        group = groups.setdefault((label, side), {"interface": interface, "x": [], "y": [], "names": []})
        group["x"].append(x)
        group["y"].append(y)

    # The shared pixel handshake joins the lane whose bits lie nearest
    for name, side, x in handshakes:
        nearest = min((key for key in groups if key[1] == side and groups[key]["interface"] == "pixel output"),
                      key=lambda key: abs(sum(groups[key]["x"]) / len(groups[key]["x"]) - x), default=None)
        if nearest is None:
            raise CheckError(f"port {name} has no pixel lane on its edge")
        groups[nearest]["names"].append(name.replace("pix_", ""))
        groups[nearest]["x"].append(x)

    for (label, side), group in sorted(groups.items()):
        count = len(group["x"])
        text = ", ".join([PORT_LABELS.get(label, label)] + group["names"]) + f" ({count})"
        centre_x = (min(group["x"]) + max(group["x"])) / 2
        centre_y = sorted(group["y"])[len(group["y"]) // 2]
        if group["interface"] == "scan":
            picture.text(port_layers["scan"], text + ", spread along the north edge", min(group["x"]),
                         die_top + PORT_LENGTH + 0.5 * TEXT_HEIGHT)
        elif side == "north":
            picture.text(text_layer, text, centre_x, die_top + PORT_LENGTH + 0.5 * TEXT_HEIGHT, centre=True)
        elif side == "south":
            picture.text(text_layer, text, centre_x, die_bottom - PORT_LENGTH - 1.5 * TEXT_HEIGHT, centre=True)
        elif side == "west":
            picture.text(text_layer, text, die_left - PORT_LENGTH - 0.6 * TEXT_HEIGHT, centre_y,
                         centre=True, rotate=True)
        else:
            picture.text(text_layer, text, die_right + PORT_LENGTH + 1.6 * TEXT_HEIGHT, centre_y,
                         centre=True, rotate=True)

    # Legend
    row = 1.6 * TEXT_HEIGHT
    legend_top = die_bottom - PORT_LENGTH - 3.5 * TEXT_HEIGHT
    column_width = (die_right - die_left) / len(LEGEND_COLUMNS)
    legend_bottom = legend_top
    number = 0
    for column, (title, units) in enumerate(LEGEND_COLUMNS):
        x = die_left + column * column_width
        picture.text(text_layer, title, x, legend_top - row)
        for line, (label, _, _) in enumerate(units):
            y = legend_top - (line + 2) * row
            picture.box(unit_layers[number], x, y, x + TEXT_HEIGHT * 1.5, y + TEXT_HEIGHT)
            picture.text(text_layer, f"{label} ({counts[number]})", x + TEXT_HEIGHT * 2.2, y)
            legend_bottom = min(legend_bottom, y)
            number += 1

    margin = PORT_LENGTH + 3.5 * TEXT_HEIGHT
    frame = db.DBox(die_left - margin, legend_bottom - 1.5 * TEXT_HEIGHT, die_right + margin,
                    zone_y + 2.5 * TEXT_HEIGHT)
    height = picture.save(args.png_file, frame, args.width)

    print(f"draw_routed: {args.png_file}, {args.width} x {height} pixels")
    for (label, _, _), count in zip(UNITS, counts):
        print(f"{label}: {count} cells")
    print(f"banks: {len(banks)}, ports: {len(design['pins'])}, spare groups: {len(spares)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"ERROR {error}")
        sys.exit(2)
