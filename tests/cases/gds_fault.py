#!/usr/bin/env python3
"""Copy a GDS with one box on M8 and one on V7 in its top cell, for the upper metal check."""

import argparse
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True)
parser.add_argument("--technology", required=True, help="the kit's KLayout technology file")
parser.add_argument("--out", required=True)
args = parser.parse_args()

numbers = dict(re.findall(r"'(\w+) : (\d+)/0'", open(args.technology).read()))
layout = kdb.Layout()
layout.read(args.gds)
top = layout.top_cells()
if len(top) != 1 or "M8" not in numbers or "V7" not in numbers:
    sys.exit("gds_fault: expected one top cell and the layer numbers of M8 and V7")
top = top[0]
box = kdb.Box(0, 0, int(2 / layout.dbu), int(2 / layout.dbu))
for name in ["M8", "V7"]:
    top.shapes(layout.layer(int(numbers[name]), 0)).insert(box)
layout.write(args.out)
print(f"gds_fault: boxes on M8 and V7 added to {top.name}, written to {args.out}")
