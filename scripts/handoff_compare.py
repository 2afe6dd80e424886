#!/usr/bin/env python3
"""Compare the port timing of two readings of the block, the Liberty model's against the flat block's."""

import argparse
import csv
import math
import re
import sys

INTERFACES = [
    ("lookup", ("lookup_",)),
    ("send", ("send_",)),
    ("host", ("miss_", "fill_", "inval_")),
    ("csr", ("csr_",)),
]
SHOWN = [
    "lookup_valid", "lookup_data[0]", "lookup_data[35]", "lookup_data[63]", "lookup_ready",
    "send_ready", "send_valid", "send_data[0]", "send_data[111]",
    "miss_ready", "miss_valid", "miss_data[47]",
    "fill_valid", "fill_data[2]", "fill_data[95]", "fill_ready",
    "inval_valid", "inval_data[35]", "inval_ready",
    "csr_req", "csr_addr[0]", "csr_wdata[31]", "csr_rdata[31]", "csr_ack",
]


def fatal(message):
    print(f"handoff_compare: error: {message}")
    sys.exit(1)


def interface(port):
    for name, prefixes in INTERFACES:
        if port.startswith(prefixes):
            return name
    return None


def read_slacks(path):
    """{port: (direction, setup slack, hold slack)}, None where no path ends at the port."""
    slacks = {}
    try:
        rows = list(csv.DictReader(open(path)))
    except OSError as error:
        fatal(f"cannot read {path}: {error}")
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
        slacks[row["port"]] = (row["direction"], values[0], values[1])
    if not slacks:
        fatal(f"no port in {path}")
    return slacks


def read_constraints(path):
    """Clock periods and uncertainties, and each port's clock and delays, from a plain SDC."""
    clocks, delays = {}, {}
    number = r"(-?[0-9.]+)"
    for line in open(path):
        match = re.match(rf"create_clock -name (\S+) -period {number} ", line)
        if match:
            clocks.setdefault(match[1], {})["period"] = float(match[2])
            continue
        match = re.match(rf"set_clock_uncertainty -(setup|hold) {number} (\S+)$", line.strip())
        if match:
            clocks.setdefault(match[3], {})[match[1]] = float(match[2])
            continue
        match = re.match(rf"set_(input|output)_delay {number} -clock \[get_clocks \{{(\S+)\}}\] -(min|max)"
                         r"(?: -add_delay)? \[get_ports \{([^}]+)\}\]$", line.strip())
        if match:
            for port in match[5].split():
                entry = delays.setdefault(port, {"clock": match[3]})
                entry[match[4]] = float(match[2])
            continue
        if line.startswith(("set_input_delay", "set_output_delay")) or "-reference_pin" in line:
            fatal(f"unread port delay in {path}: {line.strip()}")
    for name, clock in clocks.items():
        if set(clock) != {"period", "setup", "hold"}:
            fatal(f"clock {name} in {path} lacks a period or an uncertainty")
    return clocks, delays


def figures(port, direction, setup_slack, hold_slack, clocks, delays):
    """Setup and hold at an input, or clock-to-output late and early at an output, in ps
    against the clock edge at the clock port."""
    if port not in delays or {"min", "max"} - set(delays[port]):
        fatal(f"{port} has no -min and -max delay in the constraints")
    delay = delays[port]
    clock = clocks.get(delay["clock"])
    if clock is None:
        fatal(f"{port} is timed on {delay['clock']}, which the constraints do not create")
    late = early = None
    if setup_slack is not None:
        late = clock["period"] - clock["setup"] - delay["max"] - setup_slack
    if hold_slack is not None and direction == "input":
        early = delay["min"] - clock["hold"] - hold_slack
    elif hold_slack is not None:
        early = hold_slack + clock["hold"] - delay["min"]
    return late, early


def text(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="port slacks of the model under its top (CSV)")
    parser.add_argument("--flat", required=True, help="port slacks of the flat block (CSV)")
    parser.add_argument("--sdc", required=True, help="the hand-off constraints both were timed with")
    parser.add_argument("--optimistic-ps", type=float, default=0.0,
                        help="most that the model may read better than the flat block")
    parser.add_argument("--pessimistic-ps", type=float, default=0.0,
                        help="most that the model may read worse than the flat block")
    parser.add_argument("--names", default="model,block",
                        help="what the two files hold, for the report")
    parser.add_argument("--report-only", action="store_true",
                        help="report the differences without a verdict, as for two sets of constraints")
    args = parser.parse_args()
    left, right = args.names.split(",")
    if not args.report_only and (args.optimistic_ps <= 0 or args.pessimistic_ps <= 0):
        fatal("a tolerance each way is needed for a verdict")

    model = read_slacks(args.model)
    flat = read_slacks(args.flat)
    clocks, delays = read_constraints(args.sdc)
    if set(model) != set(flat):
        fatal(f"ports differ: model only {sorted(set(model) - set(flat))[:5]}, flat only {sorted(set(flat) - set(model))[:5]}")

    failures = []
    one_sided = []
    worst = {}
    results = {}
    for port in sorted(model):
        group = interface(port)
        if group is None:
            fatal(f"{port} belongs to no interface")
        direction, model_setup, model_hold = model[port]
        flat_direction, flat_setup, flat_hold = flat[port]
        if direction != flat_direction:
            fatal(f"{port} is an {direction} of the model and an {flat_direction} of the block")
        for check, model_slack, flat_slack in (("setup", model_setup, flat_setup), ("hold", model_hold, flat_hold)):
            if (model_slack is None) != (flat_slack is None):
                one_sided.append(f"{port} {check}: a path in only one of {left} ({text(model_slack)}) and {right} ({text(flat_slack)})")
                continue
            if model_slack is None:
                continue
            # Positive where the model reads better than the block
            error = model_slack - flat_slack
            key = (group, direction, check)
            low, high = worst.get(key, (error, error))
            worst[key] = (min(low, error), max(high, error))
            if error > args.optimistic_ps:
                failures.append(f"{port} {check}: model {error:+.1f} ps optimistic, over {args.optimistic_ps:g}")
            elif -error > args.pessimistic_ps:
                failures.append(f"{port} {check}: model {-error:.1f} ps pessimistic, over {args.pessimistic_ps:g}")
        results[port] = (direction,
                         figures(port, direction, model_setup, model_hold, clocks, delays),
                         figures(port, direction, flat_setup, flat_hold, clocks, delays))

    print(f"{left} against {right}: {args.model} and {args.flat}")
    print("Port figures in ps against the clock edge at the clock port: setup and hold at inputs,")
    print(f"clock-to-output late and early at outputs. The difference is {left} less {right}.")
    print(f"{'port':<16} {'dir':<4} {'figure':<14} {left[:8]:>8} {right[:8]:>8} {'diff':>6}")
    for port in SHOWN:
        if port not in results:
            fatal(f"{port} is missing from the timing of the interfaces")
        direction, model_figures, flat_figures = results[port]
        names = ("setup", "hold") if direction == "input" else ("clk-to-out max", "clk-to-out min")
        for name, model_value, flat_value in zip(names, model_figures, flat_figures):
            diff = "" if None in (model_value, flat_value) else f"{model_value - flat_value:+.1f}"
            print(f"{port:<16} {direction[:3]:<4} {name:<14} {text(model_value):>8} {text(flat_value):>8} {diff:>6}")

    print()
    print(f"Slack of the {left} less slack of the {right}, over every port (ps):")
    for (group, direction, check), (low, high) in sorted(worst.items()):
        count = sum(1 for port in results if interface(port) == group and results[port][0] == direction)
        print(f"  {group:<7} {direction:<7} {check:<6} {count:>4} ports  {low:+7.1f} to {high:+7.1f}")
    unconnected = [port for port in sorted(model) if model[port][1] is None and model[port][2] is None]
    if unconnected:
        print(f"  no path at {len(unconnected)} ports: {', '.join(unconnected)}")
    for line in one_sided:
        print(f"FAIL {line}")
    if args.report_only:
        print(f"handoff_compare: {len(results)} ports, {len(one_sided)} checks timed in one reading only, no verdict")
        sys.exit(1 if one_sided else 0)
    print(f"tolerance: {left} at most {args.optimistic_ps:g} ps optimistic and {args.pessimistic_ps:g} ps pessimistic")

    for failure in failures:
        print(f"FAIL {failure}")
    failed = failures or one_sided
    print(f"handoff_compare: {len(results)} ports, {len(failures)} outside the tolerance, "
          f"{len(one_sided)} timed in one reading only, verdict {'FAIL' if failed else 'pass'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
