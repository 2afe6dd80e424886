#!/usr/bin/env python3
"""Find nets of a base netlist by their function of registers, for an ECO patch's anchors."""

import argparse
import gzip
import random
import re
import sys

# Registers outside a function's support get random words, and its own run
# through every combination, so that a rare decode such as an address match
# is seen at all
SPAN = 256


def read_liberty(paths):
    """Output pin functions of every cell, as {cell: {pin: expression}}."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            for pin, function in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body, re.S):
                pins[pin] = function
            if pins:
                functions[name] = pins
    return functions


def python_of(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    cells = []
    for master, name, body in re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w*)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells.append((master, name.lstrip("\\"), pins))
    return cells


def register_nets(cells, functions):
    registers = {}
    for master, name, pins in cells:
        if "QN" in pins:
            registers[re.sub(r"\$.*", "", name)] = pins["QN"]
    return registers


def simulate(cells, functions, preset, width, seed):
    """Words of every net; preset gives some register outputs, the rest are random."""
    generator = random.Random(seed)
    mask = (1 << width) - 1
    value = {}
    gates = []
    for master, name, pins in cells:
        if master not in functions or "QN" in pins:
            for pin in pins:
                if pin in ("QN", "Q") or pin.startswith("rd_out"):
                    value[pins[pin]] = preset.get(pins[pin], generator.getrandbits(width))
            continue
        gates.append((master, name, pins))

    # Gates in an order that has every input ready
    driven = {}
    for index, (master, name, pins) in enumerate(gates):
        for pin in functions[master]:
            if pin in pins:
                driven[pins[pin]] = index
    done = set()
    order = []
    state = {}
    for start in range(len(gates)):
        if start in done:
            continue
        stack = [start]
        while stack:
            index = stack[-1]
            if index in done:
                stack.pop()
                continue
            master, name, pins = gates[index]
            waiting = [driven[net] for pin, net in pins.items() if pin not in functions[master]
                       and net in driven and driven[net] not in done]
            if waiting and state.get(index) != "open":
                state[index] = "open"
                stack.extend(waiting)
                continue
            if waiting:
                sys.exit(f"eco_nets: combinational loop through {name}")
            done.add(index)
            order.append(index)
            stack.pop()
    compiled = {}
    for index in order:
        master, name, pins = gates[index]
        inputs = {pin: value.get(net, 0) for pin, net in pins.items() if pin not in functions[master]}
        for pin, function in functions[master].items():
            if pin not in pins:
                continue
            code = compiled.setdefault((master, pin), compile(python_of(function), master, "eval"))
            value[pins[pin]] = eval(code, {}, {"v": inputs}) & mask
    return value


def support(expression, registers):
    names = sorted(set(re.findall(r"[A-Za-z_][\w.]*(?:\[\d+\])?", expression)), key=len, reverse=True)
    missing = [name for name in names if name not in registers]
    if missing:
        sys.exit(f"eco_nets: no register {missing[0]} in the netlist")
    return names


def patterns(count):
    """Truth-table columns: variable j alternates in runs of 2**j over 2**count positions."""
    width = max(SPAN, 1 << count)
    columns = []
    for index in range(count):
        run = 1 << index
        word = 0
        for start in range(run, width, 2 * run):
            word |= ((1 << run) - 1) << start
        columns.append(word)
    return columns, width


def expression_value(expression, names, columns, width):
    """The words of an expression, each register name read as its true value."""
    local = {}
    text = expression
    for number, name in enumerate(names):
        local[f"r{number}"] = columns[number]
        text = re.sub(re.escape(name) + r"(?![\w\[])", f"r{number}", text)
    return eval(text, {}, local) & ((1 << width) - 1)


def fan_in(cells, functions, inst, pin):
    """Nets in the combinational fan-in of one pin, up to registers and ports."""
    driver_of = {}
    start = None
    for master, name, pins in cells:
        if re.sub(r"\$.*", "", name) == inst or name == inst:
            start = pins.get(pin)
        if master in functions and "QN" not in pins:
            for output in functions[master]:
                if output in pins:
                    driver_of[pins[output]] = (master, pins)
    if start is None:
        sys.exit(f"eco_nets: no pin {inst}/{pin}")
    seen = set()
    todo = [start]
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in driver_of:
            master, pins = driver_of[net]
            todo.extend(other for name, other in pins.items() if name not in functions[master])
    return seen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--anchors", required=True, help="the patch's anchors; lines of kind func are read")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions = read_liberty(args.liberty)
    cells = read_netlist(args.netlist)
    registers = register_nets(cells, functions)
    drivers = {}
    for master, name, pins in cells:
        for pin in functions.get(master, {}):
            if pin in pins:
                drivers[pins[pin]] = name

    found = []
    for line in open(args.anchors):
        words = line.split("#", 1)[0].split(None, 2)
        if len(words) < 3 or not words[1].startswith("func"):
            continue
        port, kind, expression = words
        cone = None
        if ":" in kind:
            inst, pin = kind.split(":", 1)[1].rsplit("/", 1)
            cone = fan_in(cells, functions, inst, pin)
        names = support(expression.strip(), registers)
        columns, width = patterns(len(names))
        target = expression_value(expression.strip(), names, columns, width)
        # The flops give QN, the inverse of the register
        preset = {registers[name]: ~column & ((1 << width) - 1) for name, column in zip(names, columns)}
        value = simulate(cells, functions, preset, width, 1)
        matches = sorted(net for net, words_ in value.items() if words_ == target and net in drivers
                         and (cone is None or net in cone))
        if not matches:
            sys.exit(f"eco_nets: no net of {args.netlist} is {port} = {expression.strip()}")
        found.append((port, matches))
    with open(args.out, "w") as out:
        for port, matches in found:
            out.write(f"{port} {' '.join(matches)}\n")
            print(f"eco_nets: {port} {len(matches)} nets, {' '.join(matches[:6])}")


if __name__ == "__main__":
    main()
