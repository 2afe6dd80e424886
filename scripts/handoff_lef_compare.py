#!/usr/bin/env python3
"""Compare a hand-off LEF with its base's: outline, site and pins must be equal."""

import argparse
import re
import sys


def read_macro(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"lef compare: cannot read {path}: {error}")
    match = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if not match:
        sys.exit(f"lef compare: no MACRO in {path}")
    name, body = match.group(1), match.group(2)
    header = []
    pins = {}
    obstructions = {}
    lines = body.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        if line.startswith("PIN "):
            pin = line.split()[1]
            end = index + 1
            while end < len(lines) and lines[end].strip() != f"END {pin}":
                end += 1
            if end == len(lines):
                sys.exit(f"lef compare: pin {pin} has no END in {path}")
            pins[pin] = [entry.strip() for entry in lines[index:end + 1]]
            index = end + 1
        elif line == "OBS":
            layer = None
            index += 1
            while index < len(lines) and lines[index].strip() != "END":
                entry = lines[index].strip()
                if entry.startswith("LAYER "):
                    layer = entry.split()[1]
                    obstructions.setdefault(layer, [])
                elif entry:
                    if layer is None:
                        sys.exit(f"lef compare: obstruction before a layer in {path}")
                    obstructions[layer].append(entry)
                index += 1
            index += 1
        else:
            if line:
                header.append(line)
            index += 1
    if not pins:
        sys.exit(f"lef compare: no pins in {path}")
    return name, header, pins, obstructions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the LEF of the hand-off")
    parser.add_argument("--base", required=True, help="the LEF written from the base layout")
    arguments = parser.parse_args()

    name, header, pins, obstructions = read_macro(arguments.lef)
    base_name, base_header, base_pins, base_obstructions = read_macro(arguments.base)
    failures = []
    if name != base_name:
        failures.append(f"macro {name}, base {base_name}")
    if header != base_header:
        failures.append("class, origin, size, symmetry or site differ")
    for pin in sorted(set(pins) | set(base_pins)):
        if pin not in pins or pin not in base_pins:
            failures.append(f"pin {pin} only in {'the base' if pin in base_pins else 'the hand-off'}")
        elif pins[pin] != base_pins[pin]:
            failures.append(f"pin {pin} differs")
    print(f"lef compare: {len(pins)} pins, {len(base_pins)} in the base")
    for layer in sorted(set(obstructions) | set(base_obstructions)):
        here = set(obstructions.get(layer, []))
        there = set(base_obstructions.get(layer, []))
        if here != there:
            print(f"obstruction {layer}: {len(here - there)} shapes added, {len(there - here)} removed")
        else:
            print(f"obstruction {layer}: {len(here)} shapes, as the base")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"verdict {'pass' if not failures else 'FAIL'} lef")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
