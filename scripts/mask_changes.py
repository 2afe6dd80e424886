#!/usr/bin/env python3
"""List the GDS layers on which a layout differs from its base, flattened, by XOR."""

import argparse
import re
import sys

import klayout.db as kdb


def layer_names(technology):
    """Name of each GDS layer and datatype in the kit's KLayout layer map."""
    try:
        text = open(technology).read()
    except OSError as error:
        sys.exit(f"mask changes: cannot read {technology}: {error}")
    names = {}
    for name, number, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", text):
        names[(int(number), int(datatype))] = name
    return names


def read(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"mask changes: cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"mask changes: {path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the changed layout")
    parser.add_argument("--base", required=True, help="the base layout")
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology file, for layer names")
    arguments = parser.parse_args()

    names = layer_names(arguments.technology)
    layout, top = read(arguments.gds)
    base, base_top = read(arguments.base)
    if layout.dbu != base.dbu:
        sys.exit("mask changes: the two layouts have different database units")
    keys = set()
    for source in (layout, base):
        for index in source.layer_indexes():
            info = source.get_info(index)
            keys.add((info.layer, info.datatype))

    changed = []
    for key in sorted(keys):
        regions = []
        for source, cell in ((layout, top), (base, base_top)):
            index = source.find_layer(key[0], key[1])
            region = kdb.Region() if index is None else kdb.Region(cell.begin_shapes_rec(index))
            regions.append(region)
        difference = regions[0] ^ regions[1]
        name = names.get(key, f"{key[0]}/{key[1]}")
        if difference.is_empty():
            print(f"layer {name:<8} {key[0]}/{key[1]:<4} same")
        else:
            area = difference.area() * layout.dbu * layout.dbu
            print(f"layer {name:<8} {key[0]}/{key[1]:<4} CHANGED, {difference.count()} polygons, {area:.3f} um2 of XOR")
            changed.append(name)

    print(f"changed: {', '.join(changed) if changed else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
