#!/usr/bin/env python3
"""Power by kind of cell and by unit, from the per-instance table of a sign-off power run."""

import argparse
import collections
import csv
import re
import sys

# Kinds, by master, then by instance name
MACRO_MASTERS = re.compile(r"^fakeram")
FLOP_MASTERS = re.compile(r"^(S?DFF|SDF|DHL|DLL)")
GATE_MASTERS = re.compile(r"^ICG")
HOLD_MASTERS = re.compile(r"^HB\d")
PHYSICAL_MASTERS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TREE_NAMES = re.compile(r"^(clkbuf|clkload|clkinv|delaybuf)")
PORT_NAMES = re.compile(r"^(input|output)\d+$")
KINDS = ["sram", "flop", "clock gate", "clock tree", "logic", "hold cell", "port buffer"]


def fatal(message):
    print(f"power_split: error: {message}")
    sys.exit(1)


def kind_of(instance, master):
    if MACRO_MASTERS.match(master):
        return "sram"
    if PHYSICAL_MASTERS.match(master):
        return None
    if FLOP_MASTERS.match(master):
        return "flop"
    if GATE_MASTERS.match(master):
        return "clock gate"
    if TREE_NAMES.match(instance):
        return "clock tree"
    if HOLD_MASTERS.match(master):
        return "hold cell"
    if PORT_NAMES.match(instance):
        return "port buffer"
    return "logic"


def unit_of(instance):
    # Synthesis keeps hierarchical names on registers, gates and macros only
    if "." in instance:
        return instance.split(".")[0]
    return "(flat logic)"


def read_table(path):
    try:
        handle = open(path)
    except OSError as error:
        fatal(f"cannot read {path}: {error}")
    rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0][:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fatal(f"{path}: not a per-instance power table")
    table = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 6:
            fatal(f"{path}:{number}: {len(row)} fields, expected 6")
        try:
            values = [float(value) * 1e3 for value in row[2:]]
        except ValueError:
            fatal(f"{path}:{number}: unreadable power figure")
        table.append((row[0], row[1], values))
    if not table:
        fatal(f"{path}: no instances")
    return table


def print_sums(title, sums, order, total):
    print(f"{title:<16} {'count':>6} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8} {'share':>6}")
    for key in order:
        count, internal, switching, leakage, power = sums[key]
        print(f"{key:<16} {count:>6} {internal:>9.2f} {switching:>9.2f} {leakage:>8.2f} {power:>8.2f} {100 * power / total:>5.1f}%")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--macro-mw", type=float, default=0.0,
                        help="the limits' SRAM additions, in mW, shown beside the table's sum")
    arguments = parser.parse_args()

    table = read_table(arguments.table)
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for instance, master, values in table:
        kind = kind_of(instance, master)
        if kind is None:
            continue
        for sums, key in ((by_kind, kind), (by_unit, unit_of(instance))):
            sums[key][0] += 1
            for index in range(4):
                sums[key][index + 1] += values[index]

    total = sum(sums[4] for sums in by_kind.values())
    print(f"instances {arguments.table}")
    print(f"power_mw of the table {total:.2f}, with the SRAM additions {total + arguments.macro_mw:.2f}\n")
    print_sums("kind", by_kind, [kind for kind in KINDS if kind in by_kind], total)
    units = sorted(by_unit, key=lambda unit: -by_unit[unit][4])
    print_sums("unit", by_unit, units, total)


if __name__ == "__main__":
    main()
