"""Small picture of the routed layout from its GDS."""

import argparse
import sys

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layers", required=True, help="KLayout layer properties of the kit")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("gds")
    parser.add_argument("png")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()
    view.zoom_fit()

    # Height from the die's shape, so the strip keeps its proportions
    box = view.active_cellview().cell.dbbox()
    height = max(100, int(args.width * box.height() / box.width()))
    view.save_image(args.png, args.width, height)
    print(f"draw_layout: {args.png}, {args.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
