#!/usr/bin/env python3
"""Build the testbench of a design description and run each of its runs, as the sign-off does.

By default Verilator builds the bench. With --command, each run is one call of the given command line instead,
in which {files}, {top}, {defines}, {plusargs} and {start} are replaced (see tools/sim.mk).
"""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_MODELS = "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
RANDOM_START = "+verilator+rand+reset+2"


def runs_of(design):
    """(name, plusargs) for each run, named as the sign-off names them."""
    period = design["clocks"][0]["period_ns"]
    runs = []
    names = set()
    for entry in design["bench"]["plusargs"]:
        words = shlex.split(entry)
        name = ",".join(re.sub(r"(?<==).*/", "", word[1:]) for word in words) or "default"
        name = re.sub(r"[^\w.,=+-]", "_", name)[:100]
        if name in names:
            name = f"{name}#{len(runs) + 1}"
        names.add(name)
        runs.append((name, words + [f"+period_ns={period:g}"]))
    return runs


def defines_of(design):
    """NAME=VALUE for each define of the design and of its bench."""
    words = []
    for table in (design, design["bench"]):
        defines = table.get("defines") or {}
        if isinstance(defines, dict):
            words += [f"{name}={value}" for name, value in defines.items()]
        else:
            words += list(defines)
    return words


def sources(design):
    """Every file of the design, the macro models, the clock-gate cell model and the bench, in compile order."""
    models = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb" / "sram").glob("*.v"))
    cells = os.path.expandvars(CELL_MODELS)
    if not Path(cells).is_file():
        sys.exit(f"cell models not found: {cells}")
    return design["files"] + models + [cells] + design["bench"]["files"]


def include_folders(design):
    """The bench's include folders, so that a patched copy of the bench includes its own headers."""
    return design["bench"].get("inc") or ["tb"]


def verdict(output, code):
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    lines = [line for line in lines if not re.match(r"FIGURE |- |SIGNOFF ", line)]
    if "BENCH FAIL" in output:
        return next(line for line in output.splitlines() if "BENCH FAIL" in line).strip()
    if code:
        return f"exit code {code}"
    if not lines or lines[-1] != "BENCH PASS":
        return "no BENCH PASS as the last line"
    return None


def build_verilator(design, folder):
    obj = folder / "obj"
    argv = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
            "-Wno-SPECIFYIGN", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
            "--top-module", design["bench"]["top"], "--Mdir", str(obj), "-j", "4",
            "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0"]
    argv += [f"-I{path}" for path in include_folders(design)]
    argv += [f"-D{define}" for define in defines_of(design)]
    argv += sources(design)
    started = time.time()
    with open(folder / "build.log", "w") as log:
        done = subprocess.run(argv, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if done.returncode:
        sys.exit(f"the bench does not build; see {folder / 'build.log'}")
    print(f"built in {time.time() - started:.0f} s")
    return [str(obj / f"V{design['bench']['top']}"), "+verilator+seed+1"]


def run_one(argv, name, folder):
    started = time.time()
    done = subprocess.run(argv, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace")
    seconds = time.time() - started
    (folder / f"run.{name}.log").write_text(done.stdout)
    cpu = re.search(r"^- Verilator: cpu ([\d.]+) s", done.stdout, re.M)
    figures = re.findall(r"^FIGURE .*", done.stdout, re.M)
    return name, verdict(done.stdout, done.returncode), float(cpu[1]) if cpu else seconds, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design description, from the project's root")
    parser.add_argument("--command", help="command line of one run, in place of the Verilator build")
    parser.add_argument("--start", default="", help="words that replace +verilator+rand+reset+2 under --command")
    parser.add_argument("--out", default="build/tb/verilator", help="folder for the build and the logs")
    parser.add_argument("--only", nargs="*", help="names of the runs to do")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    design = json.loads((ROOT / arguments.design).read_text())
    folder = ROOT / arguments.out
    folder.mkdir(parents=True, exist_ok=True)
    runs = [(name, words) for name, words in runs_of(design) if not arguments.only or name in arguments.only]

    commands = {}
    if arguments.command:
        if defines_of(design) and "{defines}" not in arguments.command:
            sys.exit(f"{arguments.design} gives defines, and the command line has no {{defines}} for them")
        filelist = folder / "files.f"
        filelist.write_text("\n".join([f"+incdir+{path}" for path in include_folders(design)] + sources(design)) + "\n")
        for name, words in runs:
            start = arguments.start if RANDOM_START in words else ""
            plain = [word for word in words if word != RANDOM_START]
            defines = " ".join(f"+define+{define}" for define in defines_of(design))
            commands[name] = shlex.split(arguments.command.format(files=filelist, top=design["bench"]["top"],
                                                                  defines=defines, plusargs=" ".join(plain),
                                                                  start=start))
    else:
        program = build_verilator(design, folder)
        commands = {name: program + words for name, words in runs}

    failed = 0
    total = 0.0
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        for name, trouble, seconds, figures in pool.map(lambda run: run_one(commands[run[0]], run[0], folder), runs):
            total += seconds
            failed += trouble is not None
            print(f"{'FAIL' if trouble else 'PASS'}  {name:40s} {seconds:6.1f} s  {trouble or ''}")
            for figure in figures:
                print(f"      {figure}")
    print(f"runs took {total:.1f} s in all")
    print(f"{len(runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
