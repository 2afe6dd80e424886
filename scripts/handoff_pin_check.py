#!/usr/bin/env python3
"""Check a hand-off LEF: signal pins against the pin table, supply pins against the feed rule, outline against the settings, the die area goal and the other grade."""

import argparse
import csv
import os
import re
import subprocess
import sys
import tomllib
from collections import Counter

EDGES = ("west", "north", "east", "south")
SUPPLY_NETS = ("VDD", "VSS")


class LefError(Exception):
    pass


# LEF reading

def skip_obstructions(tokens, index):
    """Index just past the END of an OBS block whose body starts at index."""
    while index < len(tokens):
        if tokens[index] == "END":
            return index + 1
        index = tokens.index(";", index) + 1
    raise LefError("OBS without END")


def read_port(tokens, index, scale, pin):
    """Shapes of one PORT as (layer, x1, y1, x2, y2) in database units, and the index past its END."""
    shapes = []
    layer = None
    while index < len(tokens):
        word = tokens[index]
        if word == "END":
            return shapes, index + 1
        end = tokens.index(";", index)
        words = tokens[index:end]
        if word == "LAYER":
            layer = words[1]
        elif word == "RECT":
            numbers = words[3:] if words[1:2] == ["MASK"] else words[1:]
            if layer is None or len(numbers) != 4:
                raise LefError(f"pin {pin}: unreadable RECT {' '.join(words[1:])}")
            x1, y1, x2, y2 = (round(float(value) * scale) for value in numbers)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif word in ("POLYGON", "PATH", "VIA"):
            raise LefError(f"pin {pin}: a {word} shape, which this check does not read")
        index = end + 1
    raise LefError(f"pin {pin}: PORT without END")


def read_pin(tokens, index, scale, name):
    pin = {"name": name, "use": "SIGNAL", "shapes": []}
    while index < len(tokens):
        word = tokens[index]
        if word == "END":
            if tokens[index + 1:index + 2] != [name]:
                raise LefError(f"pin {name}: END {tokens[index + 1] if index + 1 < len(tokens) else ''}")
            return pin, index + 2
        if word == "PORT":
            shapes, index = read_port(tokens, index + 1, scale, name)
            pin["shapes"].extend(shapes)
            continue
        end = tokens.index(";", index)
        if word == "USE":
            pin["use"] = tokens[index + 1]
        index = end + 1
    raise LefError(f"pin {name} has no END")


def read_lef(path):
    """The first MACRO of a LEF file: outline statements and pins, coordinates in database units."""
    try:
        text = open(path).read()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")
    tokens = re.sub(r"#[^\n]*", "", text).split()
    match = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    scale = int(match.group(1)) if match else 1000
    try:
        index = tokens.index("MACRO")
    except ValueError:
        raise LefError(f"no MACRO in {path}")
    macro = {"name": tokens[index + 1], "scale": scale, "size": None, "origin": None,
             "foreign": None, "pins": {}}
    index += 2
    try:
        while index < len(tokens):
            word = tokens[index]
            if word == "END":
                if tokens[index + 1:index + 2] != [macro["name"]]:
                    raise LefError(f"END {tokens[index + 1]} inside MACRO {macro['name']}")
                break
            if word == "PIN":
                name = tokens[index + 1]
                if name in macro["pins"]:
                    raise LefError(f"pin {name} given twice")
                macro["pins"][name], index = read_pin(tokens, index + 2, scale, name)
                continue
            if word == "OBS":
                index = skip_obstructions(tokens, index + 1)
                continue
            end = tokens.index(";", index)
            words = tokens[index:end]
            if word == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"unreadable SIZE {' '.join(words[1:])}")
                macro["size"] = (round(float(words[1]) * scale), round(float(words[3]) * scale))
            elif word == "ORIGIN":
                macro["origin"] = (round(float(words[1]) * scale), round(float(words[2]) * scale))
            elif word == "FOREIGN":
                point = tuple(round(float(value) * scale) for value in words[2:4]) or (0, 0)
                macro["foreign"] = (words[1], point, words[4] if len(words) > 4 else "N")
            index = end + 1
        else:
            raise LefError(f"MACRO {macro['name']} has no END")
    except (ValueError, IndexError):
        raise LefError(f"unreadable statement near token {index} of {path}")
    if macro["size"] is None:
        raise LefError(f"MACRO {macro['name']} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"MACRO {macro['name']} has no pins")
    return macro


def outline_box(macro):
    """The outline in the coordinates of the pin shapes, since ORIGIN shifts them."""
    origin_x, origin_y = macro["origin"] or (0, 0)
    width, height = macro["size"]
    return -origin_x, -origin_y, width - origin_x, height - origin_y


def um(value, scale):
    return f"{value / scale:.3f}"


# Signal pins

def is_supply(pin):
    return pin["name"] in SUPPLY_NETS or pin["use"] in ("POWER", "GROUND")


def signal_pin_rows(macro):
    """Table rows of the signal pins (name, edge, order, layer, width, depth) and the faults found."""
    left, bottom, right, top = outline_box(macro)
    scale = macro["scale"]
    placed = []
    faults = []
    for pin in macro["pins"].values():
        if is_supply(pin):
            continue
        if len(pin["shapes"]) != 1:
            faults.append(f"pin {pin['name']} has {len(pin['shapes'])} shapes, not one")
            continue
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        edges = [edge for edge, on_edge in
                 (("west", x1 == left), ("north", y2 == top), ("east", x2 == right), ("south", y1 == bottom))
                 if on_edge]
        if len(edges) != 1:
            faults.append(f"pin {pin['name']} touches {' and '.join(edges) or 'no'} edge of the outline")
            continue
        edge = edges[0]
        # Centres at twice the scale, from the outline's lower left corner
        if edge in ("west", "east"):
            position, width, depth = y1 + y2 - 2 * bottom, y2 - y1, x2 - x1
        else:
            position, width, depth = x1 + x2 - 2 * left, x2 - x1, y2 - y1
        placed.append((edge, position, pin["name"], layer, width, depth))

    rows = []
    for edge in EDGES:
        on_edge = sorted(entry for entry in placed if entry[0] == edge)
        for order, (_, position, name, layer, width, depth) in enumerate(on_edge, 1):
            rows.append({"pin": name, "edge": edge, "order": str(order), "layer": layer,
                         "position_um": um(position, 2 * scale), "width_um": um(width, scale),
                         "depth_um": um(depth, scale)})
    return rows, faults


TABLE_COLUMNS = {"pin", "edge", "order", "layer", "width_um", "depth_um"}


def read_table(path):
    """{pin: row} of the pin table, which may open with comment lines. A table
    with a position_um column also fixes each pin's centre along its edge."""
    try:
        with open(path) as handle:
            lines = [line for line in handle if not line.startswith("#")]
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")
    table = {}
    for row in csv.DictReader(lines):
        if set(row) - {"position_um"} != TABLE_COLUMNS or None in row.values():
            raise LefError(f"{path}: unreadable row {row}")
        if "position_um" in row:
            try:
                float(row["position_um"])
            except ValueError:
                raise LefError(f"{path}: unreadable position of pin {row['pin']}")
        if row["pin"] in table:
            raise LefError(f"{path}: pin {row['pin']} listed twice")
        table[row["pin"]] = row
    if not table:
        raise LefError(f"{path} lists no pins")
    return table


def check_signal_pins(macro, table, tolerance):
    rows, failures = signal_pin_rows(macro)
    found = {row["pin"]: row for row in rows}
    for name in sorted(set(table) - set(found) - set(macro["pins"])):
        failures.append(f"pin {name} of the table is not in the LEF")
    for name in sorted(set(found) - set(table)):
        failures.append(f"pin {name} is not in the table")

    # Order is compared among the pins in both, so that a missing pin is
    # reported once and does not move every pin after it
    common = set(found) & set(table)
    worst = 0.0
    ranks = {}
    for side, pins in (("here", found), ("table", table)):
        for edge in EDGES:
            on_edge = sorted((int(pins[name]["order"]), name) for name in common if pins[name]["edge"] == edge)
            ranks.update({(side, name): rank for rank, (_, name) in enumerate(on_edge)})
    for name in sorted(common):
        here, there = found[name], table[name]
        if here["edge"] != there["edge"] or ranks[("here", name)] != ranks[("table", name)]:
            failures.append(f"pin {name}: {here['edge']} edge place {here['order']}, "
                            f"table {there['edge']} edge place {there['order']}")
        for key in ("layer", "width_um", "depth_um"):
            if here[key] != there[key]:
                failures.append(f"pin {name}: {key} {here[key]}, table {there[key]}")
        if "position_um" in there and here["edge"] == there["edge"]:
            offset = float(here["position_um"]) - float(there["position_um"])
            worst = max(worst, abs(offset))
            if abs(offset) > tolerance + 1e-9:
                failures.append(f"pin {name}: centre at {here['position_um']} um along the {here['edge']} edge, "
                                f"table {there['position_um']} um, {offset:+.3f} um off")
    counts = Counter(row["edge"] for row in rows)
    positions = any("position_um" in row for row in table.values())
    print("signal pins: " + ", ".join(f"{counts[edge]} {edge}" for edge in EDGES)
          + f", {len(rows)} of {len(table)} in the table"
          + (f", centres within {worst:.3f} um of the table's (tolerance {tolerance:.3f})" if positions else ""))
    return failures


# Supply pins

def read_settings(path, grade, names):
    """Values of the layout settings as the flow sees them for one product, as
    lists of words. The file is run by tclsh, because a product may set its
    own values over the shared ones."""
    script = "".join(f'puts "{name} [set ::{name}]"\n' for name in names)
    environment = {"FLOW_HOME": "", **os.environ, "FLOW_GRADE": grade}
    try:
        result = subprocess.run(["tclsh"], input=f"source {path}\n{script}", capture_output=True, text=True,
                                env=environment, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise LefError(f"cannot run {path} in tclsh: {error}")
    if result.returncode != 0:
        lines = (result.stderr or result.stdout).strip().splitlines() or ["no message"]
        raise LefError(f"{path} for {grade}: {lines[0]}")
    values = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words and words[0] in names:
            values[words[0]] = words[1:]
    for name in names:
        if not values.get(name):
            raise LefError(f"no {name} in {path} for {grade}")
    return values


def check_feed_pins(macro, settings):
    scale = macro["scale"]
    left, bottom, right, top = outline_box(macro)
    margin = round(float(settings["core_margin"][0]) * scale)
    core = (left + margin, bottom + margin, right - margin, top - margin)
    row_pitch = round(float(settings["feed_row_pitch"][0]) * scale)
    row_count = int(settings["feed_row_count"][0])
    edge_max = round(float(settings["feed_edge_max"][0]) * scale)
    pin_length = round(float(settings["feed_pin_length"][0]) * scale)
    strap_layer, *numbers = settings["strap_m7"]
    strap_width, strap_spacing, strap_pitch, strap_offset = (round(float(value) * scale) for value in numbers[:4])
    failures = []

    # Feed pin shapes, by their centres at twice the scale, so that an odd
    # width in database units stays exact
    feeds = {net: [] for net in SUPPLY_NETS}
    for pin in macro["pins"].values():
        if not is_supply(pin):
            continue
        if pin["name"] not in SUPPLY_NETS:
            failures.append(f"supply pin {pin['name']} ({pin['use']}) is not VDD or VSS")
            continue
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            where = f"({um(x1 + x2, 2 * scale)}, {um(y1 + y2, 2 * scale)})"
            if layer != strap_layer:
                failures.append(f"{pin['name']}: shape on {layer} at {where}, feed pins are on {strap_layer}")
            elif (x2 - x1, y2 - y1) != (strap_width, pin_length):
                failures.append(f"{pin['name']}: shape of {um(x2 - x1, scale)} by {um(y2 - y1, scale)} um at {where}, "
                                f"a feed pin is {um(strap_width, scale)} by {um(pin_length, scale)} um")
            else:
                feeds[pin["name"]].append((x1 + x2, y1 + y2))
    for net in SUPPLY_NETS:
        if not feeds[net]:
            failures.append(f"{net} has no feed pin")
    if not all(feeds.values()):
        return failures

    # Rows
    double = 2 * scale
    core = tuple(2 * value for value in core)
    rows = sorted({y for pins in feeds.values() for _, y in pins})
    south_gap, north_gap = rows[0] - core[1], core[3] - rows[-1]
    print(f"feed rows at y = {', '.join(um(y, double) for y in rows)} um, {um(south_gap, double)} um above "
          f"the south and {um(north_gap, double)} um below the north core edge")
    if len(rows) != row_count:
        failures.append(f"{len(rows)} feed rows, the rule has {row_count}")
    for lower, upper in zip(rows, rows[1:]):
        if upper - lower > 2 * row_pitch:
            failures.append(f"feed rows at y = {um(lower, double)} and {um(upper, double)} um are "
                            f"{um(upper - lower, double)} um apart, over {um(row_pitch, scale)}")
    for side, gap in (("south", south_gap), ("north", north_gap)):
        if not 0 <= gap <= 2 * edge_max:
            failures.append(f"outer feed row {um(gap, double)} um from the {side} core edge, "
                            f"outside 0 to {um(edge_max, scale)}")

    # Straps: pairs at offset + k pitch from the core's west edge, the
    # second net width + spacing east of the first. The net in front is
    # taken from where most of its pins stand, so that one stray pin
    # reads as a fault of its own.
    pair_step = strap_width + strap_spacing
    phases = {net: Counter((x - core[0] - 2 * strap_offset) % (2 * strap_pitch) for x, _ in feeds[net]).most_common(1)[0][0]
              for net in SUPPLY_NETS}
    if sorted(phases.values()) != [0, 2 * pair_step]:
        failures.append(f"VDD and VSS straps are not at {um(strap_offset, scale)} um plus k times "
                        f"{um(strap_pitch, scale)} um from the west core edge, one net "
                        f"{um(pair_step, scale)} um east of the other")
        return failures
    for net in SUPPLY_NETS:
        straps = []
        centre = core[0] + 2 * strap_offset + phases[net]
        while centre + strap_width <= core[2]:
            straps.append(centre)
            centre += 2 * strap_pitch
        if not straps:
            failures.append(f"{net}: no {strap_layer} strap fits in the core")
            continue
        counts = Counter(feeds[net])
        for x in straps:
            for y in rows:
                if counts[(x, y)] == 0:
                    failures.append(f"{net}: no feed pin on the {strap_layer} strap at x {um(x, double)} um "
                                    f"in the row at y {um(y, double)} um")
                elif counts[(x, y)] > 1:
                    failures.append(f"{net}: {counts[(x, y)]} feed pins at ({um(x, double)}, {um(y, double)})")
        for x, y in sorted(set(counts) - {(x, y) for x in straps for y in rows}):
            failures.append(f"{net}: pin at ({um(x, double)}, {um(y, double)}) is on no {strap_layer} strap of the core")
        print(f"{net}: {len(feeds[net])} feed pins, {len(straps)} straps from x {um(straps[0], double)} "
              f"to {um(straps[-1], double)} um")
    return failures


# Outline of the other grade

def outline_words(macro):
    scale = macro["scale"]
    width, height = macro["size"]
    origin = macro["origin"] or (0, 0)
    words = [f"SIZE {um(width, scale)} BY {um(height, scale)}", f"ORIGIN {um(origin[0], scale)} {um(origin[1], scale)}"]
    if macro["foreign"]:
        name, point, orientation = macro["foreign"]
        words.append(f"FOREIGN {name} {um(point[0], scale)} {um(point[1], scale)} {orientation}")
    return words


def die_area_goals(path, seen=None):
    """(max, file) of every die_area_um2 goal of a sign-off configuration and the files it includes."""
    seen = seen or set()
    if path in seen:
        return []
    seen.add(path)
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise LefError(f"{path}: {error}")
    goals = []
    for goal in config.get("goal", []):
        if goal.get("figure") == "die_area_um2":
            if not isinstance(goal.get("max"), (int, float)):
                raise LefError(f"{path}: a die_area_um2 goal without a max")
            goals.append((float(goal["max"]), path))
    for included in config.get("include", []):
        goals += die_area_goals(included, seen)
    return goals


def check_outline_plan(macro, settings, goals):
    """SIZE against the rows and sites of the settings, and its area against every goal."""
    scale = macro["scale"]
    width, height = macro["size"]
    rows, sites = int(settings["core_rows"][0]), int(settings["core_sites"][0])
    margin = 2 * float(settings["core_margin"][0])
    plan_width = round((sites * float(settings["site_width"][0]) + margin) * scale)
    plan_height = round((rows * float(settings["row_height"][0]) + margin) * scale)
    area = (width / scale) * (height / scale)
    print(f"outline: {', '.join(outline_words(macro))}, die area {area:.1f} um2, "
          f"{rows} rows by {sites} sites in the settings")
    failures = []
    if (width, height) != (plan_width, plan_height):
        failures.append(f"outline: SIZE {um(width, scale)} BY {um(height, scale)} here, {rows} rows by {sites} "
                        f"sites give SIZE {um(plan_width, scale)} BY {um(plan_height, scale)}")
    if not goals:
        failures.append("outline: the sign-off configuration has no die_area_um2 goal")
    for limit, path in goals:
        if area > limit:
            failures.append(f"outline: die area {area:.1f} um2, over the goal of {limit:.1f} um2 in {path}")
    return failures


def check_outline(macro, other, other_name):
    here, there = outline_words(macro), outline_words(other)
    print(f"outline: the same as {other_name}'s" if here == there else f"outline: not the same as {other_name}'s")
    failures = []
    for index in range(max(len(here), len(there))):
        mine = here[index] if index < len(here) else "no FOREIGN"
        theirs = there[index] if index < len(there) else "no FOREIGN"
        if mine != theirs:
            failures.append(f"outline: {theirs} in {other_name}, {mine} here")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the hand-off LEF")
    parser.add_argument("--table", required=True, help="pin table of signal pins")
    parser.add_argument("--settings", required=True, help="layout settings with the outline and the feed rule")
    parser.add_argument("--grade", required=True, help="product whose settings apply, as FLOW_GRADE")
    parser.add_argument("--config", required=True, help="sign-off configuration with the die_area_um2 goal")
    parser.add_argument("--position-tolerance-um", type=float, default=0.0,
                        help="largest distance of a pin centre from the table's position, where it gives one")
    parser.add_argument("--other-lef", help="hand-off LEF of the product that shares the outline, if any")
    parser.add_argument("--other-name", default="the other grade")
    arguments = parser.parse_args()

    parts = {}
    try:
        macro = read_lef(arguments.lef)
    except LefError as error:
        print(f"FAIL {arguments.lef}: {error}")
        for part in ("signal pins", "feed pins", "outline"):
            print(f"verdict FAIL {part}")
        return 1

    try:
        parts["signal pins"] = check_signal_pins(macro, read_table(arguments.table), arguments.position_tolerance_um)
    except LefError as error:
        parts["signal pins"] = [str(error)]

    try:
        settings = read_settings(arguments.settings, arguments.grade,
                                 ["core_margin", "core_rows", "core_sites", "site_width", "row_height",
                                  "feed_row_pitch", "feed_row_count", "feed_edge_max", "feed_pin_length", "strap_m7"])
    except LefError as error:
        settings = None
        parts["feed pins"] = [str(error)]
        parts["outline"] = [str(error)]

    if settings:
        try:
            parts["feed pins"] = check_feed_pins(macro, settings)
        except (LefError, ValueError) as error:
            parts["feed pins"] = [str(error)]
        try:
            parts["outline"] = check_outline_plan(macro, settings, die_area_goals(arguments.config))
        except (LefError, ValueError) as error:
            parts["outline"] = [str(error)]

    if arguments.other_lef:
        try:
            parts["outline"] += check_outline(macro, read_lef(arguments.other_lef), arguments.other_name)
        except LefError as error:
            parts["outline"].append(f"outline: {arguments.other_name}: {error}")
    else:
        print("outline: no other product shares it")

    for part, failures in parts.items():
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"verdict {'pass' if not failures else 'FAIL'} {part}")
    return 1 if any(parts.values()) else 0


if __name__ == "__main__":
    sys.exit(main())
