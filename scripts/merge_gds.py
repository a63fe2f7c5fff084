"""Stream the routed DEF to GDS with the layouts of its cells and banks."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    for path in args.lef + args.gds + [args.map, args.def_file]:
        if not os.path.isfile(path):
            print(f"merge_gds: no file {path}", file=sys.stderr)
            return 2

    # Every path absolute, since KLayout would look for LEF files beside the DEF
    config = db.LEFDEFReaderConfiguration()
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.map_file = os.path.abspath(args.map)
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.produce_cell_outlines = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"merge_gds: no cell {args.top} in {args.def_file}", file=sys.stderr)
        return 1

    # Every placed master must have its drawn layout, not the LEF's abstract
    drawn = {}
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            drawn[cell.name] = True
    missing = set()
    for instance in top.each_inst():
        name = instance.cell.name
        if not name.startswith("VIA_") and name not in drawn:
            missing.add(name)
    if missing:
        print(f"merge_gds: no layout for {len(missing)} masters, first {sorted(missing)[:5]}", file=sys.stderr)
        return 1

    # Pins must be on the kit's pin purpose (datatype 2) with their labels (datatype 25)
    pins = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.datatype == 2:
            pins += top.shapes(layer_index).size()
    if pins == 0:
        print("merge_gds: the block has no pin shapes", file=sys.stderr)
        return 1

    # No time stamps, so that the same layout always gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    print(f"merge_gds: {args.output}, {top.child_instances()} instances, {pins} pin shapes, "
          f"{len(drawn)} cell layouts read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
