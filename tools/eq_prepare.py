#!/usr/bin/env python3
"""Lay out the inputs and the job file of an eqcheck run in its work folder."""

import argparse
import pathlib
import re
import shutil
import sys


def strip_ports(text, ports):
    """Turn the named output ports of the top into plain wires."""
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("eq_prepare: no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"eq_prepare: the netlist has no port {port}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[: header.start(1)] + kept + text[header.end(1) :]
    for port in ports:
        text, count = re.subn(
            rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?\\?{re.escape(port)}\s*;)",
            r"\1wire\2",
            text,
            count=1,
            flags=re.M,
        )
        if count != 1:
            sys.exit(f"eq_prepare: no output declaration of {port}")
    return text


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="real folder in which eqcheck runs")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="stages folder of the synthesis run")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    if work.resolve() != work.absolute():
        sys.exit(f"eq_prepare: {work} runs through a symbolic link")
    inputs = work / "in"
    if not (inputs / "ref.v").is_file():
        sys.exit(f"eq_prepare: no reference in {inputs}")

    netlist = pathlib.Path(args.netlist).read_text()
    (inputs / "net.v").write_text(strip_ports(netlist, args.remove_port))

    shutil.rmtree(inputs / "stages", ignore_errors=True)
    shutil.copytree(args.stages, inputs / "stages")

    # Where the reference leaves a value open, any value of the netlist passes.
    findings = (inputs / "ref.findings").read_text().split("\n")
    open_kinds = {"x", "undriven", "full_case", "parallel_case"}
    golden_x = "dont_care" if any(line.split(" ")[0] in open_kinds for line in findings) else "free"

    # With two clocks the pulse and crossing guards can't hold, so they are off.
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {yaml_list(args.lib)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {yaml_list(args.clock)}",
        "control_rule: off",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    # Taps, fillers and decaps of a layout have no function.
    physical = sorted(set(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s", netlist, re.M)))
    if physical:
        job.append(f"ignored_cells: {yaml_list(physical)}")
    if args.constant:
        pairs = ", ".join(item.replace("=", ": ", 1) for item in args.constant)
        job.append(f"constants: {{{pairs}}}")
    (work / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
