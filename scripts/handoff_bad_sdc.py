#!/usr/bin/env python3
"""Copy a hand-off SDC with the -max delay of one port raised to a chosen setup slack, as a bad input for the read-back."""

import argparse
import csv
import re
import sys


def fatal(message):
    print(f"handoff_bad_sdc: error: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--ports", required=True, help="port slacks timed with that SDC (CSV of handoff_timing.tcl)")
    parser.add_argument("--port", required=True)
    parser.add_argument("--slack-ps", type=float, required=True, help="the port's setup slack wanted in the copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        rows = {row["port"]: row for row in csv.DictReader(open(args.ports))}
    except (OSError, KeyError) as error:
        fatal(f"cannot read {args.ports}: {error}")
    try:
        slack = float(rows[args.port]["setup_slack_ps"])
    except (KeyError, TypeError, ValueError):
        fatal(f"no setup slack of {args.port} in {args.ports}")
    raise_ps = slack - args.slack_ps

    # Port delays stand one to a line; a port that shares one is split out
    delay = re.compile(r"(set_(input|output)_delay )(-?[0-9.]+)( -clock (?:\[get_clocks \{\S+\}\]|\S+) -max(?: -add_delay)? \[get_ports \{)([^}]+)(\}\])$")
    lines = open(args.sdc).read().split("\n")
    found = []
    for index, line in enumerate(lines):
        match = delay.match(line.strip())
        if match and args.port in match[5].split():
            found.append((index, match))
    if len(found) != 1:
        fatal(f"{len(found)} -max delays of {args.port} in {args.sdc}")
    index, match = found[0]
    old = float(match[3])
    new_line = f"{match[1]}{old + raise_ps:.4f}{match[4]}{args.port}{match[6]}"
    others = [port for port in match[5].split() if port != args.port]
    lines[index] = new_line if not others else \
        f"{match[1]}{match[3]}{match[4]}{' '.join(others)}{match[6]}\n{new_line}"

    open(args.out, "w").write("\n".join(lines))
    print(f"handoff_bad_sdc: {args.port} -max {match[2]} delay {old:.1f} -> {old + raise_ps:.1f} ps, "
          f"setup slack {slack:+.1f} -> {args.slack_ps:+.1f} ps expected, in {args.out}")


if __name__ == "__main__":
    main()
