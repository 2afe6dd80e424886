#!/usr/bin/env python3
"""Check that the GDS has no shape on the layers removed from the stack."""

import argparse
import re
import sys

import klayout.db as kdb

CHECK = "upper_metal"
REMOVED = ["V7", "M8", "V8", "M9", "V9"]


def line(item, figure, limit, verdict):
    print(f"{CHECK:<14} {item:<30} {figure:>12}  {limit:<8} {verdict}")


def fatal(message):
    print(f"{CHECK:<14} error: {message}")
    sys.exit(1)


def layer_numbers(technology):
    """GDS layer number of each name in the kit's KLayout layer map."""
    try:
        text = open(technology).read()
    except OSError as error:
        fatal(f"cannot read {technology}: {error}")
    numbers = {}
    for name, number in re.findall(r"'(\w+) : (\d+)/0'", text):
        numbers[name] = int(number)
    return numbers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology file")
    args = parser.parse_args()

    numbers = layer_numbers(args.technology)
    missing = [name for name in REMOVED + ["M1", "M7"] if name not in numbers]
    if missing:
        fatal(f"no layer number for {', '.join(missing)} in {args.technology}")

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fatal(f"cannot read {args.gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fatal(f"{args.gds} has {len(tops)} top cells, expected one")
    top = tops[0]

    # Shapes by GDS layer number, of every datatype and in every cell
    counts = {}
    for index in layout.layer_indexes():
        number = layout.get_info(index).layer
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        counts[number] = counts.get(number, 0) + count

    # A GDS without the lower metal is not a layout of this block
    for name in ["M1", "M7"]:
        if counts.get(numbers[name], 0) == 0:
            fatal(f"no shape on {name} ({numbers[name]}) in {args.gds}")
    line("top_cell", top.name, "-", "info")

    failed = False
    for name in REMOVED:
        count = counts.get(numbers[name], 0)
        line(f"{name}_shapes", count, "<=0", "pass" if count == 0 else "FAIL")
        failed = failed or count > 0
    print(f"{CHECK:<14} verdict {'FAIL' if failed else 'pass'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
