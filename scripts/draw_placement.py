#!/usr/bin/env python3
"""Draws a placed DEF as a small PNG, with each unit's cells in a colour of its own."""

import argparse
import re
import struct
import sys
import zlib

from check_floorplan import CheckError, read_def, read_lef

# Units by instance name, west to east as the floorplan orders them
UNITS = [
    ("cache", re.compile(r"^(u_miss_queue|u_tag_store|u_read_tracker|u_fill_convert|u_fill_bus)\."), (230, 120, 40)),
    ("lane 0", re.compile(r"^g_lane\[0\]\."), (60, 130, 230)),
    ("lane 1", re.compile(r"^g_lane\[1\]\."), (60, 190, 90)),
    ("lane 2", re.compile(r"^g_lane\[2\]\."), (200, 70, 200)),
    ("walker", re.compile(r"^(u_span_input|u_span_walker|u_group_broadcast|u_group_control|u_config_divider|u_paint_reset)\."),
     (240, 220, 40)),
    ("ring", re.compile(r"^(u_ring_node|u_config_sync|u_status_counters|u_ring_reset)\."),
     (40, 210, 220)),
    ("spares", re.compile(r"^spare_"), (255, 255, 255)),
]
SPARE_GROUP = re.compile(r"^(spare_[a-z]+_[0-9]+)_")
# Spare groups are framed this many um outside their cells, so that each shows at the picture's scale
SPARE_MARGIN = 6.0
BACKGROUND = (0, 0, 0)
OTHER = (120, 120, 120)
MACRO = (70, 70, 70)
MACRO_EDGE = (200, 200, 200)
DIE_EDGE = (160, 160, 160)


def write_png(path, width, height, palette, pixels):
    """Writes an 8-bit indexed PNG; pixels is a bytearray of palette indexes, row by row."""
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = bytearray()
    for row in range(height):
        raw.append(0)
        raw += pixels[row * width:(row + 1) * width]
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        file.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in palette)))
        file.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    args = parser.parse_args()

    _, masters = read_lef(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    x0, y0, x1, y1 = (value / units for value in design["die"])
    scale = args.width / (x1 - x0)
    width = args.width
    height = max(1, round((y1 - y0) * scale))

    palette = [BACKGROUND, OTHER, MACRO, MACRO_EDGE, DIE_EDGE] + [colour for _, _, colour in UNITS]
    pixels = bytearray(width * height)

    def fill(box, index, outline=None):
        left = max(0, int((box[0] - x0) * scale))
        right = min(width - 1, max(left, int((box[2] - x0) * scale)))
        top = max(0, int((y1 - box[3]) * scale))
        bottom = min(height - 1, max(top, int((y1 - box[1]) * scale)))
        for row in range(top, bottom + 1):
            if outline is not None and row not in (top, bottom):
                pixels[row * width + left] = outline
                pixels[row * width + right] = outline
                continue
            start = row * width
            pixels[start + left:start + right + 1] = bytes([outline if outline is not None else index]) * (right - left + 1)

    counts = {name: 0 for name, _, _ in UNITS}
    counts["other"] = 0
    macros = []
    spares = {}
    for name, component in design["components"].items():
        if component["location"] is None:
            raise CheckError(f"{name} is not placed")
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise CheckError(f"no LEF size for {component['master']}")
        size_x, size_y = master["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            size_x, size_y = size_y, size_x
        x, y = (value / units for value in component["location"])
        box = (x, y, x + size_x, y + size_y)
        if master["class"] == "BLOCK":
            macros.append(box)
            continue
        index = 1
        unit = "other"
        for number, (label, pattern, _) in enumerate(UNITS):
            if pattern.search(name):
                index = 5 + number
                unit = label
                break
        counts[unit] += 1
        fill(box, index)
        group = SPARE_GROUP.search(name)
        if group:
            frame = spares.get(group.group(1), box)
            spares[group.group(1)] = (min(frame[0], box[0]), min(frame[1], box[1]),
                                      max(frame[2], box[2]), max(frame[3], box[3]))
    spare_index = 5 + [label for label, _, _ in UNITS].index("spares")
    for left, bottom, right, top in spares.values():
        fill((left - SPARE_MARGIN, bottom - SPARE_MARGIN, right + SPARE_MARGIN, top + SPARE_MARGIN), spare_index,
             outline=spare_index)
    for box in macros:
        fill(box, 2)
        fill(box, 2, outline=3)
    fill((x0, y0, x1, y1), 4, outline=4)

    write_png(args.png_file, width, height, palette, pixels)
    for unit, count in counts.items():
        print(f"{unit}: {count} cells")
    print(f"spare groups: {len(spares)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"ERROR {error}")
        sys.exit(2)
