#!/usr/bin/env python3
"""Writes the design description of the patched copy with its paths taken from the project's root."""

import argparse
import json
import sys

COPIED = ("rtl/", "tb/", "model/", "tests/")


def rooted(path, root):
    return f"{root}/{path}" if path.startswith(COPIED) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="a macro that the RTL and the bench both read, such as the lane count")
    parser.add_argument("design", help="the copy's design.json")
    args = parser.parse_args()
    try:
        with open(args.design) as source:
            design = json.load(source)
    except (OSError, ValueError) as error:
        sys.exit(f"design_json: {error}")

    design["files"] = [rooted(path, args.root) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [rooted(path, args.root) for path in bench["files"]]
    bench["data"] = [rooted(path, args.root) for path in bench["data"]]

    # The bench reads its cases from tests/cases unless told otherwise
    bench["plusargs"] = [f"{plusargs} +cases={args.root}/tests/cases" for plusargs in bench["plusargs"]]
    design["model"] = rooted(design["model"], args.root)

    if args.define:
        defines = dict(definition.split("=", 1) for definition in args.define)
        design["defines"] = defines
        bench["defines"] = defines
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
