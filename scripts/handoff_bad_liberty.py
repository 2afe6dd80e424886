#!/usr/bin/env python3
"""Copy a Liberty model with one timing arc shifted, as a bad input for the read-back."""

import argparse
import re
import sys


def fatal(message):
    print(f"handoff_bad_liberty: error: {message}")
    sys.exit(1)


def group_end(text, start):
    """Index just past the brace that closes the group whose '{' is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fatal("unbalanced braces")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--pin", required=True, help="the pin whose arc is shifted")
    parser.add_argument("--timing-type", required=True, help="the arc's timing_type, such as rising_edge")
    parser.add_argument("--arc", choices=["late", "early"], default="late",
                        help="late or early times, which the model keeps in groups without and with an sdf_cond")
    parser.add_argument("--shift-ps", type=float, required=True, help="added to every value of the arc's tables")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.liberty).read()
    pin = re.search(rf'\n\s*pin\s*\(\s*"?{re.escape(args.pin)}"?\s*\)\s*\{{', text)
    if not pin:
        fatal(f"no pin {args.pin} in {args.liberty}")
    pin_end = group_end(text, pin.end() - 1)

    # The one timing group of that type and side in the pin
    arcs = []
    for timing in re.finditer(r"\n\s*timing\s*\(\s*\)\s*\{", text[pin.start():pin_end]):
        start = pin.start() + timing.end() - 1
        end = group_end(text, start)
        group = text[start:end]
        early = re.search(r"\n\s*sdf_cond\s*:", group) is not None
        if re.search(rf"\n\s*timing_type\s*:\s*{re.escape(args.timing_type)}\s*;", group) \
                and early == (args.arc == "early"):
            arcs.append((start, end))
    if len(arcs) != 1:
        fatal(f"{len(arcs)} {args.arc} timing groups of type {args.timing_type} in pin {args.pin}")
    start, end = arcs[0]

    # Delays and constraints move, transitions stay
    changed = 0

    def shift_numbers(match):
        nonlocal changed
        changed += 1
        return f"{float(match[0]) + args.shift_ps:g}"

    def shift_table(match):
        return match[1] + re.sub(r"-?[0-9]+(?:\.[0-9]*)?(?:e-?[0-9]+)?", shift_numbers, match[2])

    arc = re.sub(r"(\b(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{[^}]*?values\s*\()([^)]*)",
                 shift_table, text[start:end])
    if changed == 0:
        fatal(f"no table value in the {args.timing_type} arc of {args.pin}")
    open(args.out, "w").write(text[:start] + arc + text[end:])
    print(f"handoff_bad_liberty: {args.pin} {args.arc} {args.timing_type}, {changed} values shifted by {args.shift_ps:+g} ps, in {args.out}")


if __name__ == "__main__":
    main()
