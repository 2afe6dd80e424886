#!/usr/bin/env python3
"""Read the hand-off GDS back: top cell, layers present and outline against the LEF."""

import argparse
import re
import sys

import klayout.db as kdb

CHECK = "handoff_gds"


def fatal(message):
    print(f"{CHECK} error: {message}")
    sys.exit(1)


def layer_names(properties):
    """Name and purpose of each GDS layer/datatype in a KLayout layer properties file."""
    try:
        text = open(properties).read()
    except OSError as error:
        fatal(f"cannot read {properties}: {error}")
    names = {}
    for entry in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(.*?)\s*</name>", entry)
        source = re.search(r"<source>(\d+)/(\d+)@", entry)
        if name and source:
            names[(int(source[1]), int(source[2]))] = name[1]
    if not names:
        fatal(f"no named layer in {properties}")
    return names


def lef_size(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        fatal(f"cannot read {path}: {error}")
    macro = re.search(rf"\nMACRO {re.escape(top)}\n(.*?)\nEND {re.escape(top)}\n", text, re.S)
    if not macro:
        fatal(f"no MACRO {top} in {path}")
    size = re.search(r"\n\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", macro[1])
    if not size:
        fatal(f"no SIZE in MACRO {top} of {path}")
    origin = re.search(r"\n\s*ORIGIN (-?[0-9.]+) (-?[0-9.]+) ;", macro[1])
    x0, y0 = (-float(origin[1]), -float(origin[2])) if origin else (0.0, 0.0)
    return x0, y0, x0 + float(size[1]), y0 + float(size[2])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the hand-off LEF abstract")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties, which name every layer")
    parser.add_argument("--top", default="churn_eac")
    args = parser.parse_args()

    names = layer_names(args.layers)
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fatal(f"cannot read {args.gds}: {error}")

    tops = [cell.name for cell in layout.top_cells()]
    print(f"{CHECK} top_cells {' '.join(tops)}")
    print(f"{CHECK} cells {layout.cells()}")
    print(f"{CHECK} dbu_um {layout.dbu}")
    failed = False
    if tops != [args.top]:
        print(f"{CHECK} FAIL top cell is not {args.top} alone")
        failed = True

    # Shapes of each layer/datatype, counted once in each cell that holds them
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if count:
            counts[(info.layer, info.datatype)] = count
    for key in sorted(counts):
        name = names.get(key, "unnamed")
        print(f"{CHECK} layer {key[0]}/{key[1]} {name!r} shapes {counts[key]}")
    removed = [key for key in counts if names.get(key, "").split()[:1] in (["M8"], ["M9"], ["V7"], ["V8"], ["V9"])]
    if removed:
        print(f"{CHECK} FAIL shapes on removed layers {sorted(removed)}")
        failed = True

    # Outline: the top cell's box against the LEF's SIZE, to the database unit
    top = layout.cell(args.top) if args.top in tops else layout.top_cells()[0]
    box = top.dbbox()
    lef_box = lef_size(args.lef, args.top)
    gds_box = (box.left, box.bottom, box.right, box.top)
    print(f"{CHECK} gds_box_um {' '.join(f'{value:.3f}' for value in gds_box)}")
    print(f"{CHECK} lef_box_um {' '.join(f'{value:.3f}' for value in lef_box)}")
    if any(abs(a - b) > layout.dbu / 2 for a, b in zip(gds_box, lef_box)):
        print(f"{CHECK} FAIL the GDS outline is not the LEF's SIZE")
        failed = True

    print(f"{CHECK} verdict {'FAIL' if failed else 'pass'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
