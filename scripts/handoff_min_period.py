#!/usr/bin/env python3
"""Check the minimum clock periods that the Liberty models state against the grade's clock periods."""

import argparse
import json
import re
import sys
from pathlib import Path

TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}


def fatal(message):
    print(f"handoff_min_period: error: {message}")
    sys.exit(1)


def grade_periods(path):
    """{clock port: period in ps} from the design description."""
    try:
        design = json.load(open(path))
    except (OSError, ValueError) as error:
        fatal(f"cannot read {path}: {error}")
    periods = {}
    for clock in design.get("clocks") or []:
        try:
            periods[clock["port"]] = 1000.0 * float(clock["period_ns"])
        except (KeyError, TypeError, ValueError):
            fatal(f"clock {clock!r} in {path} has no port or period_ns")
    if not periods:
        fatal(f"no clock in {path}")
    return periods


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
    return None


def groups(text, pattern):
    """Bodies of the groups whose heads match pattern, a regex that ends at the '{'."""
    bodies = []
    for head in re.finditer(pattern, text):
        end = group_end(text, head.end() - 1)
        if end is None:
            return None
        bodies.append(text[head.end():end - 1])
    return bodies


def minimum_periods(path, clocks):
    """{clock: minimum period in ps, or None where the model states none}."""
    try:
        text = open(path).read()
    except OSError as error:
        fatal(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    unit = re.search(r'\btime_unit\s*:\s*"?(\w+)"?\s*;', text)
    if not unit or unit[1] not in TIME_UNITS:
        fatal(f"no time_unit that this check reads in {path}")
    scale = TIME_UNITS[unit[1]]

    figures = {}
    for clock in clocks:
        pins = groups(text, rf'\bpin\s*\(\s*"?{re.escape(clock)}"?\s*\)\s*\{{')
        if pins is None:
            fatal(f"unbalanced braces in {path}")
        if len(pins) != 1:
            fatal(f"{len(pins)} pins named {clock} in {path}")
        values = []

        # Either a minimum_period timing group or the older pin attribute
        for timing in groups(pins[0], r"\btiming\s*\(\s*\)\s*\{") or []:
            if not re.search(r"\btiming_type\s*:\s*minimum_period\s*;", timing):
                continue
            tables = re.findall(r"\b(?:rise|fall)_constraint\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)", timing)
            if not tables:
                fatal(f"a minimum_period group of {clock} in {path} holds no table")
            for table in tables:
                values += [float(value) for value in re.findall(r"-?[0-9]+(?:\.[0-9]*)?(?:[eE]-?[0-9]+)?", table)]
        attribute = re.search(r"\bmin_period\s*:\s*(-?[0-9.]+(?:[eE]-?[0-9]+)?)\s*;", pins[0])
        if attribute:
            values.append(float(attribute[1]))
        figures[clock] = max(values) * scale if values else None
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the grade's design description (JSON)")
    parser.add_argument("--print-period", metavar="CLOCK",
                        help="print the grade's period of CLOCK in ps and stop")
    parser.add_argument("liberty", nargs="*", help="the models to check")
    args = parser.parse_args()

    periods = grade_periods(args.design)
    if args.print_period:
        if args.print_period not in periods:
            fatal(f"no clock {args.print_period} in {args.design}")
        print(f"{periods[args.print_period]:g}")
        return
    if not args.liberty:
        fatal("no model to check")

    failures = []
    for path in args.liberty:
        model = Path(path).stem
        for clock, figure in minimum_periods(path, periods).items():
            period = periods[clock]
            if figure is None:
                failures.append(f"{model} {clock}: the model states no minimum period")
                continue
            print(f"min_period {model} {clock} {figure:.1f} ps, period {period:.1f} ps, margin {period - figure:+.1f} ps")
            if figure > period:
                failures.append(f"{model} {clock}: minimum period {figure:.1f} ps is above the period of {period:.1f} ps")

    for failure in failures:
        print(f"FAIL {failure}")
    models = len(args.liberty)
    print(f"handoff_min_period: {models} model{'s' if models != 1 else ''} against {args.design}, "
          f"{len(failures)} failed, verdict {'FAIL' if failures else 'pass'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
