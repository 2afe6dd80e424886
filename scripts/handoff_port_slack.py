#!/usr/bin/env python3
"""Worst setup and hold slack of the port paths in each reading of the hand-off, which must not be negative."""

import argparse
import csv
import math
import sys

SHOWN_FAILURES = 10


def fatal(message):
    print(f"handoff_port_slack: error: {message}")
    sys.exit(1)


def read_slacks(path):
    """[(port, setup slack, hold slack)], None where no path starts or ends at the port."""
    try:
        rows = list(csv.DictReader(open(path)))
    except OSError as error:
        fatal(f"cannot read {path}: {error}")
    ports = []
    for row in rows:
        values = []
        for key in ("setup_slack_ps", "hold_slack_ps"):
            text = row.get(key)
            if text == "none":
                values.append(None)
                continue
            try:
                value = float(text)
            except (TypeError, ValueError):
                fatal(f"unread slack {text!r} of {row.get('port')} in {path}")
            if not math.isfinite(value) or abs(value) > 1e6:
                fatal(f"slack {text} of {row['port']} in {path} is not a figure")
            values.append(value)
        ports.append((row["port"], *values))
    if not ports:
        fatal(f"no port in {path}")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--reading", nargs=2, action="append", required=True, metavar=("NAME", "CSV"),
                        help="a reading's name and its port slacks, from handoff_timing.tcl")
    args = parser.parse_args()
    corner = args.corner.upper()

    negative = 0
    for name, path in args.reading:
        ports = read_slacks(path)
        worst = {}
        failures = []
        for index, check in ((1, "setup"), (2, "hold")):
            timed = [(row[index], row[0]) for row in ports if row[index] is not None]
            if not timed:
                fatal(f"no {check} path at any port in {path}")
            worst[check] = min(timed)
            failures += [(slack, port, check) for slack, port in timed if slack < 0]
        unconnected = sum(1 for row in ports if row[1] is None and row[2] is None)
        print(f"port_slack {corner} {name}: setup {worst['setup'][0]:+.2f} ps at {worst['setup'][1]}, "
              f"hold {worst['hold'][0]:+.2f} ps at {worst['hold'][1]} "
              f"({len(ports)} ports, {unconnected} without a path)")

        failures.sort()
        for slack, port, check in failures[:SHOWN_FAILURES]:
            print(f"FAIL {corner} {name} {port} {check} slack {slack:+.2f} ps")
        if len(failures) > SHOWN_FAILURES:
            print(f"FAIL {corner} {name} and {len(failures) - SHOWN_FAILURES} more negative port checks")
        negative += len(failures)

    names = " and ".join(name for name, path in args.reading)
    print(f"handoff_port_slack: {corner}, {names}, {negative} negative port check{'s' if negative != 1 else ''}, "
          f"verdict {'FAIL' if negative else 'pass'}")
    sys.exit(1 if negative else 0)


if __name__ == "__main__":
    main()
