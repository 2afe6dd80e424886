#!/usr/bin/env python3
"""Map a synthesized ECO patch onto the spare cells of a base layout.

Reads the patch netlist, the anchors table and the dump of the base (flow/eco_dump.tcl), and writes the
connection list that the ECO stage applies. Each cell of the patch takes a free spare of its master near
the pins it connects; cells on the SRAM read and write paths go first.
"""

import argparse
import copy
import re
import sys

# A master with no free spare left is built from others
SUBSTITUTES = {
    "AND2x2_ASAP7_75t_L": ("NAND2x1_ASAP7_75t_L", "INVx1_ASAP7_75t_L"),
    "OR2x2_ASAP7_75t_L": ("NOR2x1_ASAP7_75t_L", "INVx1_ASAP7_75t_L"),
}
OUTPUT_PINS = {"Y", "QN"}
# A gate whose own master has no free spare within reach is built from
# others. Pins name the cell's own pins, or inner nets (lower case).
DECOMPOSITIONS = {
    "AOI21x1_ASAP7_75t_L": (("NAND2x1_ASAP7_75t_L", {"A": "A1", "B": "A2", "Y": "n1"}),
                            ("INVx1_ASAP7_75t_L", {"A": "n1", "Y": "n2"}),
                            ("NOR2x1_ASAP7_75t_L", {"A": "n2", "B": "B", "Y": "Y"})),
    "OAI21x1_ASAP7_75t_L": (("NOR2x1_ASAP7_75t_L", {"A": "A1", "B": "A2", "Y": "n1"}),
                            ("INVx1_ASAP7_75t_L", {"A": "n1", "Y": "n2"}),
                            ("NAND2x1_ASAP7_75t_L", {"A": "n2", "B": "B", "Y": "Y"})),
    "AND2x2_ASAP7_75t_L": (("NAND2x1_ASAP7_75t_L", {"A": "A", "B": "B", "Y": "n1"}),
                           ("INVx1_ASAP7_75t_L", {"A": "n1", "Y": "Y"})),
    "OR2x2_ASAP7_75t_L": (("NOR2x1_ASAP7_75t_L", {"A": "A", "B": "B", "Y": "n1"}),
                          ("INVx1_ASAP7_75t_L", {"A": "n1", "Y": "Y"})),
    "INVx1_ASAP7_75t_L": (("NAND2x1_ASAP7_75t_L", {"A": "A", "B": "A", "Y": "Y"}),),
}
BUFFER = "BUFx2_ASAP7_75t_L"
# Loads this far from their driver, in database units, get a buffer
FAR = 30000
NEW_BUFFER = "BUFx4_ASAP7_75t_L"
# New cells that drive far: the buffer beside each flop, and the gates on the
# SRAM read data. The write-enable gates stay small, since their input loads
# the late write-enable net.
LEAD_BUFFER = "BUFx12f_ASAP7_75t_L"
STRONGER = {"AND2x2_ASAP7_75t_L": "AND2x4_ASAP7_75t_L"}


def tcl_words(text):
    """Split one Tcl list into its elements (braces nest, backslashes outside braces escape)."""
    words, index = [], 0
    while index < len(text):
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            break
        if text[index] == "{":
            depth, start = 1, index + 1
            index += 1
            while depth:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            words.append(text[start:index - 1])
        else:
            start, word = index, []
            while index < len(text) and not text[index].isspace():
                if text[index] == "\\" and index + 1 < len(text):
                    index += 1
                word.append(text[index])
                index += 1
            words.append("".join(word))
    return words


def tcl_quote(word):
    return "{" + word + "}" if re.search(r"[\s\[\]$\\{}\"]", word) else word


def read_dump(path, extra=None):
    spares, anchors, loads, registers = {}, {}, {}, {}
    if extra is None:
        extra = {}
    extra.setdefault("candidates", {})
    extra.setdefault("shapes", {})
    for line in open(path):
        words = tcl_words(line)
        if not words:
            continue
        if words[0] == "spare":
            name, master, x, y, pins = words[1:6]
            spares[name] = {"master": master, "at": (int(x), int(y)), "pins": dict(zip(*[iter(tcl_words(pins))] * 2))}
        elif words[0] == "anchor":
            port, kind, inst, pin, net, x, y, other = words[1:9]
            anchors[port] = {"kind": kind, "inst": inst, "pin": pin, "net": net, "at": (int(x), int(y)), "other": other}
        elif words[0] == "load":
            port, inst, pin, x, y = words[1:6]
            loads.setdefault(port, []).append((inst, pin, (int(x), int(y))))
        elif words[0] == "register":
            registers[words[1]] = words[2]
        elif words[0] == "candidate":
            port, net, x, y = words[1:5]
            extra["candidates"].setdefault(port, []).append((net, (int(x), int(y))))
        elif words[0] == "shape":
            net, layer, x1, y1, x2, y2 = words[1:7]
            extra["shapes"].setdefault(net, []).append((layer, (int(x1), int(y1), int(x2), int(y2))))
        else:
            sys.exit(f"eco_map: unknown line in {path}: {line.strip()}")
    return spares, anchors, loads, registers


def read_patch(path):
    """(inputs, outputs, cells, aliases) of a flat structural netlist."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    inputs, outputs, cells, aliases = [], [], [], {}

    def bits(declaration, names):
        found = []
        for width, rest in declaration:
            for name in [n.strip() for n in rest.split(",") if n.strip()]:
                if width:
                    high, low = map(int, width.split(":"))
                    found += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    found.append(name)
        names.extend(found)

    bits(re.findall(r"^\s*input\s+(?:\[(\d+:\d+)\]\s*)?([^;]+);", text, re.M), inputs)
    bits(re.findall(r"^\s*output\s+(?:\[(\d+:\d+)\]\s*)?([^;]+);", text, re.M), outputs)
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*([^;]+);", text, re.M):
        aliases[target.strip()] = source.strip()
    for master, name, body in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells.append({"master": master, "name": name.lstrip("\\"), "pins": pins})
    return inputs, outputs, cells, aliases


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def mean(points):
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


def write_list(args, cells, names, plain, outputs, anchors, loads, registers, kind):
    with open(args.out, "w") as out:
        out.write(f"# Connection list of the {args.grade} ECO, written by flow/eco_map.py from\n"
                  f"# {args.source} as synthesized onto {kind}, and from the base\n"
                  f"# layout's spares and anchors. Regenerate it with make eco-map; do not edit.\n\n")
        out.write("# Cells and their new connections\n")
        for cell in sorted(cells, key=lambda c: c.get("spare") or c.get("new_name") or c["name"]):
            pins = []
            for pin, net in sorted(cell["pins"].items()):
                if pin != "CLK":
                    pins += [pin, names[plain(net)]]
            line = " ".join(tcl_quote(word) for word in pins)
            if cell["spare_master"].startswith("SDFH"):
                base, rest = re.match(r"([^\[$]+)(.*)", cell["name"]).groups()
                if base not in registers:
                    sys.exit(f"eco_map: the anchors name no register for {base}")
                register = registers[base] + re.sub(r"([\[\]])", r"\\\1", rest)
                out.write(f"eco_flop {cell['spare']} {tcl_quote(register)} {{{line}}}\n")
            elif cell.get("spare"):
                out.write(f"eco_gate {cell['spare']} {cell['spare_master']} {{{line}}}\n")
            else:
                x, y = cell["at"]
                out.write(f"eco_new {cell['new_name']} {cell['master']} {x} {y} {{{line}}}\n")
        out.write("\n# Pins that leave their nets\n")
        for port in outputs:
            anchor = anchors[port]
            if anchor["kind"] == "repin":
                out.write(f"eco_repin {tcl_quote(anchor['inst'])} {tcl_quote(anchor['pin'])} {names[port]}\n")
            else:
                for inst, pin, _ in loads.get(port, []):
                    out.write(f"eco_move {tcl_quote(inst)} {pin} {anchor['net']} {names[port]}\n")


class Patch:
    """The patch's cells against the base: nets, fixed pins, and what each cell connects."""

    def __init__(self, args):
        self.extra = {}
        self.spares, self.anchors, self.loads, self.registers = read_dump(args.dump, self.extra)
        self.inputs, self.outputs, self.cells, self.aliases = read_patch(args.patch)
        if "1'b0" in self.aliases.values() or "1'b1" in self.aliases.values():
            sys.exit("eco_map: the patch drives a constant")
        base_in = {}
        for port, anchor in self.anchors.items():
            base_in[port if anchor["kind"] == "net" else anchor["other"]] = anchor
        # A port found by its function takes its first candidate here; the
        # metal-only mapping picks the nearest one for each load
        for port, found in self.extra["candidates"].items():
            net, at = found[0]
            base_in[port] = {"kind": "func", "net": net, "at": at, "inst": "", "pin": "", "other": ""}
        missing = [port for port in self.inputs if port != "clk" and port not in base_in]
        missing += [port for port in self.outputs if port not in self.anchors]
        if missing:
            sys.exit(f"eco_map: ports without an anchor: {', '.join(missing)}")

        # Layout names of the ports' nets, and the pins of the base that pull on each net
        self.names, self.fixed = {}, {}
        for port in self.inputs:
            if port in base_in:
                self.names[port] = base_in[port]["net"]
                self.fixed.setdefault(port, []).append(base_in[port]["at"])
        for port in self.outputs:
            self.names[port] = "eco_" + re.sub(r"\W", "_", port).strip("_")
            anchor = self.anchors[port]
            if anchor["kind"] == "split":
                self.fixed.setdefault(port, []).extend(at for _, _, at in self.loads.get(port, []))
            else:
                self.fixed.setdefault(port, []).append(anchor["at"])
        for target, source in self.aliases.items():
            if target in self.outputs and source in self.names:
                sys.exit(f"eco_map: output {target} is a plain copy of {source}; give it a gate")

        self.free = {}
        for name, spare in sorted(self.spares.items()):
            self.free.setdefault(spare["master"], []).append(name)
        for cell in self.cells:
            cell["spare_master"] = "SDFHx1_ASAP7_75t_R" if cell["master"].startswith("DFFHQN") else cell["master"]
        self.place, self.taken = {}, {}

    def plain(self, net):
        return self.aliases.get(net, net)

    def pin_nets(self, cell):
        return [self.plain(net) for pin, net in cell["pins"].items() if pin != "CLK"]

    def urgency(self, cell):
        """0 for a gate on an SRAM's read data, 1 on an SRAM's other pins, 2 elsewhere."""
        ports = [net for net in self.pin_nets(cell) if net in self.outputs and self.anchors[net]["inst"].endswith("u_macro")]
        if any(self.anchors[port]["pin"].startswith("rd_out") for port in ports):
            return 0
        return 1 if ports else 2

    def points_of(self, cell):
        """Places that the cell connects. A gate at the SRAM pins goes by those pins alone, since its other
        input comes early from a mask flop, and a flop by the logic of its next state."""
        nets = [self.plain(cell["pins"]["D"])] if cell["spare_master"].startswith("SDFH") else self.pin_nets(cell)
        if any(net in self.fixed for net in nets):
            # The mask flops change only at a flush, so a gate on a path of
            # the base goes by that path and not by the mask
            nets = [net for net in nets if net not in self.static_nets()]
        points = []
        for net in nets:
            points += self.fixed.get(net, [])
            if self.urgency(cell) < 2:
                continue
            points += [self.place[other["name"]] for other in self.cells
                       if other is not cell and other["name"] in self.place and net in self.pin_nets(other)]
        return points

    def static_nets(self):
        """Nets that depend on the patch's flops alone, such as the mask and what is decoded from it."""
        if getattr(self, "_static", None) is None:
            found = {self.plain(cell["pins"]["QN"]) for cell in self.cells if cell["spare_master"].startswith("SDFH")}
            growing = True
            while growing:
                growing = False
                for cell in self.cells:
                    if "Y" not in cell["pins"] or cell["spare_master"].startswith("SDFH"):
                        continue
                    inputs = [self.plain(net) for pin, net in cell["pins"].items() if pin not in OUTPUT_PINS]
                    output = self.plain(cell["pins"]["Y"])
                    if output not in found and all(net in found for net in inputs):
                        found.add(output)
                        growing = True
            self._static = found
        return self._static

    def nearest(self, master, target, cell=None):
        options = [name for name in self.free.get(master, []) if name not in self.taken or self.taken[name] is cell]
        if not options:
            return None
        return min(options, key=lambda name: (distance(self.spares[name]["at"], target), name))

    def take(self, cell, name):
        if cell.get("spare") and cell["spare"] != name:
            del self.taken[cell["spare"]]
        cell["spare"] = name
        self.taken[name] = cell
        self.place[cell["name"]] = self.spares[name]["at"]

    def split(self, cell):
        """An AND2 or OR2 as its inverse and an inverter."""
        first, inverter = SUBSTITUTES[cell["spare_master"]]
        inner = f"{cell['name']}_inner"
        output = cell["pins"]["Y"]
        cell.update(spare_master=first, pins={**{p: n for p, n in cell["pins"].items() if p != "Y"}, "Y": inner})
        extra = {"master": inverter, "spare_master": inverter, "name": cell["name"] + "_inv", "pins": {"A": inner, "Y": output}}
        self.cells.append(extra)
        return extra

    def buffer_long_nets(self, master, pick):
        """Loads far from their driver move behind a buffer; pick(net, loads) gives (place, spare or None) groups."""
        inserted = 0
        drivers = {}
        for cell in self.cells:
            for pin in OUTPUT_PINS & cell["pins"].keys():
                drivers[self.plain(cell["pins"][pin])] = cell
        for net in sorted(drivers):
            start = self.place[drivers[net]["name"]]
            far = [(cell, pin) for cell in self.cells for pin, other in cell["pins"].items()
                   if pin not in OUTPUT_PINS and pin != "CLK" and self.plain(other) == net
                   and distance(self.place[cell["name"]], start) >= FAR]
            for at, spare, members in pick(start, far):
                inserted += 1
                branch = f"{net}_branch{inserted}"
                buffer = {"master": master, "spare_master": master, "name": f"buffer{inserted}", "pins": {"A": net, "Y": branch}}
                for cell, pin in members:
                    cell["pins"][pin] = branch
                self.cells.append(buffer)
                self._static = None
                if spare:
                    self.take(buffer, spare)
                else:
                    self.place[buffer["name"]] = at
        return inserted

    def finish_names(self):
        for cell in self.cells:
            if cell["spare_master"].startswith("SDFH"):
                self.names[self.plain(cell["pins"]["QN"])] = self.spares[cell["spare"]]["pins"]["QN"]
        serial = 0
        for cell in self.cells:
            for net in self.pin_nets(cell):
                if net not in self.names:
                    serial += 1
                    self.names[net] = f"eco_w{serial}"

    def write(self, args, kind):
        write_list(args, self.cells, self.names, self.plain, self.outputs, self.anchors, self.loads, self.registers, kind)


def map_onto_spares(patch, args):
    cells = patch.cells

    # Gates at the SRAM pins go first, each to the nearest spare by its pins
    # alone. An AND2 may be built from a NAND2 and an inverter of one group
    # where that group is nearer than any free AND2.
    for cell in sorted([c for c in cells if patch.urgency(c) < 2], key=patch.urgency):
        target = mean(patch.points_of(cell))
        best = patch.nearest(cell["spare_master"], target)
        pair = None
        if cell["spare_master"] in SUBSTITUTES:
            first, inverter = SUBSTITUTES[cell["spare_master"]]
            groups = {}
            for name in patch.free.get(first, []):
                if name in patch.taken:
                    continue
                group = name.rsplit("_", 2)[0]
                partner = [other for other in patch.free.get(inverter, [])
                           if other not in patch.taken and other.startswith(group + "_")]
                if partner:
                    groups[name] = partner[0]
            if groups:
                near = min(groups, key=lambda name: (distance(patch.spares[name]["at"], target), name))
                if best is None or distance(patch.spares[near]["at"], target) + 2000 < distance(patch.spares[best]["at"], target):
                    pair = (near, groups[near])
        if pair:
            extra = patch.split(cell)
            patch.take(cell, pair[0])
            patch.take(extra, pair[1])
            extra["pinned"] = True
        elif best is None:
            sys.exit(f"eco_map: no spare {cell['spare_master']} left for {cell['name']}")
        else:
            patch.take(cell, best)
        cell["pinned"] = True

    # Substitutes for masters that have run out, least urgent first
    need = {}
    for cell in cells:
        if not cell.get("pinned"):
            need[cell["spare_master"]] = need.get(cell["spare_master"], 0) + 1
    left = {master: len([n for n in names if n not in patch.taken]) for master, names in patch.free.items()}
    substituted = 0
    for cell in sorted([c for c in cells if not c.get("pinned")], key=patch.urgency, reverse=True):
        master = cell["spare_master"]
        if need[master] > left.get(master, 0) and master in SUBSTITUTES:
            first, inverter = SUBSTITUTES[master]
            patch.split(cell)
            substituted += 1
            need[master] -= 1
            need[first] = need.get(first, 0) + 1
            need[inverter] = need.get(inverter, 0) + 1
    short = {master: count - left.get(master, 0) for master, count in need.items() if count > left.get(master, 0)}
    if short:
        sys.exit(f"eco_map: too few spares: {short}")

    # The rest, in order of their anchored pins, placed again until settled
    cells.sort(key=lambda cell: (patch.urgency(cell), -sum(net in patch.fixed for net in patch.pin_nets(cell))))
    for round_number in range(3):
        for cell in cells:
            if cell.get("pinned"):
                continue
            points = patch.points_of(cell)
            target = mean(points) if points else (0, 0)
            patch.take(cell, patch.nearest(cell["spare_master"], target, cell))

    # Buffers on long nets, grouped by the free spare buffer nearest the loads
    def pick(start, far):
        groups = {}
        for cell, pin in far:
            near = patch.nearest(BUFFER, patch.place[cell["name"]])
            if near is not None and distance(patch.spares[near]["at"], start) >= FAR / 2:
                groups.setdefault(near, []).append((cell, pin))
        return [(None, name, members) for name, members in sorted(groups.items())]

    inserted = patch.buffer_long_nets(BUFFER, pick)
    patch.finish_names()
    patch.write(args, "the spare masters")

    used = {}
    for cell in cells:
        used[cell["spare_master"]] = used.get(cell["spare_master"], 0) + 1
    print(f"eco_map: {len(cells)} spares taken, {substituted} gates by substitution, {inserted} buffers on long nets")
    for cell in cells:
        if patch.urgency(cell) < 2:
            gap = distance(patch.spares[cell["spare"]]["at"], mean(patch.points_of(cell))) / 1000
            print(f"eco_map: {cell['spare']} at the SRAM pins, {gap:.1f} um from the centre of its pins")
    for master in sorted(used):
        print(f"eco_map: {master} {used[master]} of {len(patch.free[master])}")


def place_new_cells(patch, args):
    """Gates become new cells at the mean place of what they connect, found by repeated averaging. Flops
    take the spare flop nearest to their next-state logic, so that they are tree sinks and on a chain."""
    cells = patch.cells
    centre = mean([point for points in patch.fixed.values() for point in points])
    for cell in cells:
        patch.place[cell["name"]] = centre
    for round_number in range(40):
        for cell in cells:
            points = patch.points_of(cell)
            target = mean(points) if points else centre
            if cell["spare_master"].startswith("SDFH"):
                patch.take(cell, patch.nearest(cell["spare_master"], target, cell))
            else:
                patch.place[cell["name"]] = target

    # Each flop drives one buffer beside it, since a spare flop is weak and
    # its output also carries the scan chain
    for cell in [c for c in cells if c["spare_master"].startswith("SDFH")]:
        net = patch.plain(cell["pins"]["QN"])
        lead = {"master": LEAD_BUFFER, "spare_master": LEAD_BUFFER, "name": f"{cell['name']}_lead",
                "pins": {"A": net, "Y": f"{net}_lead"}}
        for other in cells:
            for pin, other_net in other["pins"].items():
                if pin not in OUTPUT_PINS and pin != "CLK" and patch.plain(other_net) == net:
                    other["pins"][pin] = f"{net}_lead"
        cells.append(lead)
        patch.place[lead["name"]] = patch.place[cell["name"]]
    patch._static = None

    # A register of the base that feeds new cells far away drives them through
    # a buffer beside it, since its own flop is weak and already loaded
    for port, anchor in sorted(patch.anchors.items()):
        if anchor["kind"] != "net" or port not in patch.names:
            continue
        sinks = [(c, pin) for c in cells for pin, other in c["pins"].items()
                 if pin not in OUTPUT_PINS and pin != "CLK" and patch.plain(other) == port]
        if not any(distance(patch.place[c["name"]], anchor["at"]) >= FAR for c, _ in sinks):
            continue
        branch = f"{port}_lead"
        lead = {"master": NEW_BUFFER, "spare_master": NEW_BUFFER, "name": f"input_{port}_lead", "pins": {"A": port, "Y": branch}}
        for c, pin in sinks:
            c["pins"][pin] = branch
        cells.append(lead)
        patch.place[lead["name"]] = anchor["at"]

    # A gate with loads far away drives one buffer beside it, which drives them
    drivers = {patch.plain(c["pins"]["Y"]): c for c in cells if "Y" in c["pins"] and not c["name"].endswith("_lead")}
    for net, driver in sorted(drivers.items()):
        start = patch.place[driver["name"]]
        sinks = [(c, pin) for c in cells for pin, other in c["pins"].items()
                 if pin not in OUTPUT_PINS and pin != "CLK" and patch.plain(other) == net]
        if not any(distance(patch.place[c["name"]], start) >= FAR for c, _ in sinks):
            continue
        lead = {"master": NEW_BUFFER, "spare_master": NEW_BUFFER, "name": f"{driver['name']}_lead",
                "pins": {"A": net, "Y": f"{net}_lead"}}
        for c, pin in sinks:
            c["pins"][pin] = f"{net}_lead"
        cells.append(lead)
        patch.place[lead["name"]] = start
    patch._static = None

    # Buffers on long nets, one for each 40 um tile of far loads
    def pick(start, far):
        tiles = {}
        for cell, pin in far:
            here = patch.place[cell["name"]]
            tiles.setdefault((here[0] // 40000, here[1] // 40000), []).append((cell, pin))
        return [(mean([patch.place[cell["name"]] for cell, _ in members]), None, members) for _, members in sorted(tiles.items())]

    inserted = patch.buffer_long_nets(NEW_BUFFER, pick)
    for cell in cells:
        if patch.urgency(cell) == 0 and cell["master"] in STRONGER:
            cell["master"] = cell["spare_master"] = STRONGER[cell["master"]]
    serial = 0
    for cell in cells:
        if not cell["spare_master"].startswith("SDFH"):
            serial += 1
            cell["new_name"] = f"eco_way_disable_{serial}"
            cell["at"] = patch.place[cell["name"]]
    patch.finish_names()
    patch.write(args, "the flow's cells")
    print(f"eco_map: {serial} new cells, {inserted} of them buffers on long nets, {len(cells) - serial} spare flops")

TAP_LAYERS = ("M2", "M3", "M4", "M5")
# A tap sits on a wire in its layer's own direction and width, which lies
# on a routing track; patches and via pads do not
TRACK_WIRES = {"M2": ("H", 18), "M3": ("V", 18), "M4": ("H", 24), "M5": ("V", 24)}
# The lowest layers are crowded with pin access next to the cells, so a tap
# there counts this much longer (database units)
TAP_PENALTY = {"M2": 2000, "M3": 1000}
# A net of the patch whose loads lie this far from its driver (database
# units) is driven through the nearest free spare buffer
LONG_NET = 30000
SPARE_BUFFER = "BUFx4f_ASAP7_75t_L"


def nearest_on(box, point):
    """The point of a box nearest to another point."""
    x1, y1, x2, y2 = box
    return (min(max(point[0], x1), x2), min(max(point[1], y1), y2))


def wire_taps(shapes, point, layers=TAP_LAYERS, crowd=(), barred=()):
    """(distance, layer, tap point) of the net's wire nearest to the point, on the tap layers. A point
    within a micron of another net's tap counts 5 um longer, so that branches do not pile up at one
    spot, as they do around a gate whose inputs all come in at once."""
    best = (10 ** 12, "none", (0, 0))
    best_cost = best[0]
    for layer, box in shapes:
        if layer not in layers:
            continue
        x1, y1, x2, y2 = box
        direction, width = TRACK_WIRES[layer]
        if (direction == "H" and (y2 - y1 != width or x2 - x1 <= width)) or \
                (direction == "V" and (x2 - x1 != width or y2 - y1 <= width)):
            continue
        # The tap sits on the wire's centre line, far enough from its ends
        # that a via pad fits on the wire
        margin = 3 * width
        if direction == "H":
            if x2 - x1 < 2 * margin:
                continue
            line = (x1 + margin, (y1 + y2) // 2, x2 - margin, (y1 + y2) // 2)
        else:
            if y2 - y1 < 2 * margin:
                continue
            line = ((x1 + x2) // 2, y1 + margin, (x1 + x2) // 2, y2 - margin)
        candidates = [nearest_on(line, point)]
        if crowd or barred:
            # Also the wire's ends and every micron along it
            length = max(line[2] - line[0], line[3] - line[1])
            for step in range(0, length + 1, 1000):
                candidates.append((line[0] + step, line[1]) if line[2] > line[0] else (line[0], line[1] + step))
        for at in candidates:
            if any(max(abs(at[0] - c[0]), abs(at[1] - c[1])) < 1000 for c in barred):
                continue
            gap = distance(at, point)
            cost = gap + TAP_PENALTY.get(layer, 0)
            if any(max(abs(at[0] - c[0]), abs(at[1] - c[1])) < 1000 for c in crowd):
                cost += 5000
            if cost < best_cost:
                best, best_cost = (gap, layer, at), cost
    return best


def decompose(patch, cell):
    """Replace a gate by the cells of its decomposition, with inner nets of their own."""
    parts = []
    for number, (master, pins) in enumerate(DECOMPOSITIONS[cell["spare_master"]]):
        wired = {pin: (cell["pins"][source] if source in cell["pins"] else f"{cell['name']}_{source}")
                 for pin, source in pins.items()}
        parts.append({"master": master, "spare_master": master, "name": f"{cell['name']}_part{number}", "pins": wired})
    patch.cells.remove(cell)
    patch.cells.extend(parts)
    patch._static = None
    return parts


def map_metal_only(patch, args):
    """Every cell onto a free spare, and every new load of a base net onto a tap of that net's wiring
    within reach. A gate that finds no spare of its master within reach is built from others, and the
    mapping starts again. Spare flops keep their names, so that the cells stay the base's."""
    base_names = dict(patch.names)
    base_cells = copy.deepcopy(patch.cells)
    for attempt in range(12):
        patch.names = dict(base_names)
        patch.cells = copy.deepcopy(base_cells)
        patch.taken.clear()
        patch.place.clear()
        patch._static = None
        failed = map_metal_only_once(patch, args)
        if failed is None:
            return
        cell, message = failed
        if cell["spare_master"] not in DECOMPOSITIONS or not any(c["name"] == cell["name"] for c in base_cells):
            sys.exit(f"eco_map: {message}")
        print(f"eco_map: {message}; {cell['name']} ({cell['spare_master']}) is built from smaller gates")
        patch.cells = base_cells
        decompose(patch, next(c for c in base_cells if c["name"] == cell["name"]))
        base_cells = patch.cells
    sys.exit("eco_map: no mapping within reach after 12 decompositions")


def map_metal_only_once(patch, args):
    cells = patch.cells
    # A base net named by --buffer-port takes one load, a spare buffer that
    # drives the patch's loads of it, so that a weak driver of the base
    # sees one pin and one branch
    for port in args.buffer_port:
        if port not in patch.inputs:
            sys.exit(f"eco_map: --buffer-port {port} is no input of the patch")
        if any(c["name"] == f"{port}_buffer" for c in cells):
            continue
        sinks = [(c, pin) for c in cells for pin, net in c["pins"].items()
                 if pin not in OUTPUT_PINS and patch.plain(net) == port]
        for c, pin in sinks:
            c["pins"][pin] = f"{port}_buffered"
        cells.append({"master": SPARE_BUFFER, "spare_master": SPARE_BUFFER, "name": f"{port}_buffer",
                      "pins": {"A": port, "Y": f"{port}_buffered"}})
        patch._static = None
    shapes = patch.extra["shapes"]
    reach = round(args.reach * 1000)
    barred = {}
    for entry in args.avoid_tap:
        net, x, y = entry.split(":")
        barred.setdefault(net, []).append((round(float(x) * 1000), round(float(y) * 1000)))
    for name in args.avoid:
        for names in patch.free.values():
            if name in names:
                names.remove(name)
    for cell in cells:
        if cell["spare_master"] not in patch.free:
            sys.exit(f"eco_map: no spare of {cell['spare_master']} for {cell['name']}")

    # Base nets that a port may read: every candidate of a port found by function
    options = {}
    for port in patch.inputs:
        if port == "clk":
            continue
        if port in patch.extra["candidates"]:
            options[port] = [net for net, _ in patch.extra["candidates"][port]]
        else:
            options[port] = [patch.names[port]]
        for net in options[port]:
            if not any(layer in TAP_LAYERS for layer, _ in shapes.get(net, [])):
                sys.exit(f"eco_map: net {net} of {port} has no wire on {', '.join(TAP_LAYERS)} to tap")

    def port_point(port, here):
        found = [wire_taps(shapes[net], here) + (net,) for net in options[port]]
        return min(found)[2]

    # Outputs go to the pins that they drive
    fixed_out = {port: patch.anchors[port]["at"] for port in patch.outputs}
    flop_outputs = {patch.plain(c["pins"]["QN"]): c for c in cells if c["spare_master"].startswith("SDFH")}

    def pin_points(cell, here):
        """Places that pull the cell. A cell that reads a base net goes by the base's wires and pins alone,
        since its branch from them must stay within reach."""
        if args.flops_at_outputs and cell["spare_master"].startswith("SDFH"):
            return list(fixed_out.values())
        anchored, points = [], []
        for pin, net in cell["pins"].items():
            if pin == "CLK":
                continue
            net = patch.plain(net)
            if net in options:
                anchored.append(port_point(net, here))
            elif net in flop_outputs and flop_outputs[net] is not cell:
                # A flop's output net is one of the base's too, tapped near the flop
                anchored.append(patch.place[flop_outputs[net]["name"]])
            elif net in fixed_out:
                anchored.append(fixed_out[net])
            else:
                for other in cells:
                    if other is not cell and net in patch.pin_nets(other) and other["name"] in patch.place:
                        points.append(patch.place[other["name"]])
        return anchored or points

    # Free placement by repeated averaging, then each cell onto its nearest
    # free spare, most anchored first, and settled again on the spares
    start = mean([at for at in fixed_out.values()])
    for cell in cells:
        patch.place[cell["name"]] = start
    for round_number in range(40):
        for cell in cells:
            points = pin_points(cell, patch.place[cell["name"]])
            if points:
                patch.place[cell["name"]] = mean(points)
    order = sorted(cells, key=lambda c: -sum(patch.plain(n) in options or patch.plain(n) in fixed_out
                                               for p, n in c["pins"].items() if p != "CLK"))
    for round_number in range(6):
        for cell in order:
            points = pin_points(cell, patch.place[cell["name"]])
            target = mean(points) if points else patch.place[cell["name"]]
            name = patch.nearest(cell["spare_master"], target, cell)
            if name is None:
                sys.exit(f"eco_map: no free {cell['spare_master']} left for {cell['name']}")
            patch.take(cell, name)

    # Long nets of the patch get a spare buffer beside their driver
    buffered = 0
    for driver in list(cells):
        outputs = [pin for pin in OUTPUT_PINS if pin in driver["pins"]]
        if not outputs or driver["spare_master"].startswith("SDFH"):
            continue
        net = patch.plain(driver["pins"][outputs[0]])
        if net in patch.outputs:
            continue
        start = patch.spares[driver["spare"]]["at"]
        sinks = [(c, pin) for c in cells for pin, other in c["pins"].items()
                 if pin not in OUTPUT_PINS and pin != "CLK" and patch.plain(other) == net]
        if not any(distance(patch.spares[c["spare"]]["at"], start) >= LONG_NET for c, _ in sinks):
            continue
        spare = patch.nearest(SPARE_BUFFER, start)
        if spare is None:
            return driver, f"no free {SPARE_BUFFER} for the long net of {driver['spare']}"
        if args.buffer_reach is not None and distance(patch.spares[spare]["at"], start) > args.buffer_reach * 1000:
            continue
        buffered += 1
        buffer = {"master": SPARE_BUFFER, "spare_master": SPARE_BUFFER, "name": f"{driver['name']}_lead",
                  "pins": {"A": net, "Y": f"{net}_lead"}}
        for c, pin in sinks:
            c["pins"][pin] = f"{net}_lead"
        cells.append(buffer)
        patch.take(buffer, spare)
    patch._static = None

    # Nets of the patch take the spare flops' own output nets
    for cell in cells:
        if cell["spare_master"].startswith("SDFH"):
            qn = patch.spares[cell["spare"]]["pins"]["QN"]
            patch.names[patch.plain(cell["pins"]["QN"])] = qn
            options[patch.plain(cell["pins"]["QN"])] = [qn]
            if not any(layer in TAP_LAYERS for layer, _ in shapes.get(qn, [])):
                sys.exit(f"eco_map: output net {qn} of {cell['spare']} has no wire to tap")
    serial = 0
    for cell in cells:
        for net in patch.pin_nets(cell):
            if net not in patch.names:
                serial += 1
                patch.names[net] = f"eco_parity_w{serial}"

    # Taps: each load of a base net branches from the nearest wire of it,
    # chosen again once all are known, so that none crowds another
    taps = []
    loads = [(cell, pin, patch.plain(net)) for cell in cells for pin, net in sorted(cell["pins"].items())
             if pin not in OUTPUT_PINS and pin != "CLK" and patch.plain(net) in options]
    first = {}
    for cell, pin, net in loads:
        here = patch.spares[cell["spare"]]["at"]
        first[(cell["spare"], pin)] = min(wire_taps(shapes[n], here) + (n,) for n in options[net])
    for cell, pin, net in loads:
        here = patch.spares[cell["spare"]]["at"]
        crowd = [tap[2] for key, tap in first.items() if tap[3] not in options[net]]
        gap, layer, at, base_net = min(wire_taps(shapes[n], here, crowd=crowd, barred=barred.get(n, [])) + (n,)
                                       for n in options[net])
        first[(cell["spare"], pin)] = (gap, layer, at, base_net)
        if gap > reach:
            return cell, (f"{cell['spare']}/{pin} on {base_net} has no wire within "
                          f"{args.reach:.1f} um (nearest {gap / 1000:.1f} um on {layer})")
        taps.append((base_net, cell["spare"], pin, layer, at, gap))
        cell.setdefault("tapped", {})[pin] = base_net

    with open(args.out, "w") as out:
        out.write(f"# Connection list of the {args.grade} ECO, written by flow/eco_map.py from\n"
                  f"# {args.source} as synthesized onto the spare masters, and from the base\n"
                  f"# layout's spares, anchors and wires. Regenerate it with make eco-map; do not edit.\n\n")
        out.write("# Spares and their new connections\n")
        for cell in sorted(cells, key=lambda c: c["spare"]):
            pins = []
            for pin, net in sorted(cell["pins"].items()):
                if pin == "CLK" or (cell["spare_master"].startswith("SDFH") and pin == "QN"):
                    continue
                name = cell.get("tapped", {}).get(pin) or patch.names[patch.plain(net)]
                pins += [pin, name]
            line = " ".join(tcl_quote(word) for word in pins)
            if cell["spare_master"].startswith("SDFH"):
                out.write(f"eco_spare_flop {cell['spare']} {{{line}}}\n")
            else:
                out.write(f"eco_gate {cell['spare']} {cell['spare_master']} {{{line}}}\n")
        out.write("\n# Pins that leave their nets\n")
        for port in patch.outputs:
            anchor = patch.anchors[port]
            out.write(f"eco_repin {tcl_quote(anchor['inst'])} {tcl_quote(anchor['pin'])} {patch.names[port]}\n")
        out.write("\n# Branches from the wiring of base nets: net, new pin, layer and point of the tap\n")
        for base_net, spare, pin, layer, at, gap in taps:
            out.write(f"eco_tap {tcl_quote(base_net)} {spare} {pin} {layer} {at[0]} {at[1]}\n")

    used = {}
    for cell in cells:
        used[cell["spare_master"]] = used.get(cell["spare_master"], 0) + 1
    print(f"eco_map: {len(cells)} spares taken, {buffered} of them buffers on long nets, {len(taps)} taps, longest "
          f"{max(t[5] for t in taps) / 1000:.1f} um (reach {args.reach:.1f} um)")
    for master in sorted(used):
        print(f"eco_map: {master} {used[master]} of {len(patch.free[master])}")
    for cell in sorted(cells, key=lambda c: c["spare"]):
        x, y = patch.spares[cell["spare"]]["at"]
        print(f"eco_map: {cell['spare']} ({x / 1000:.1f}, {y / 1000:.1f}) for {cell['name']}")
    for base_net, spare, pin, layer, at, gap in taps:
        print(f"eco_map: tap {base_net} {layer} ({at[0] / 1000:.2f}, {at[1] / 1000:.2f}) to {spare}/{pin}, {gap / 1000:.1f} um")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--source", required=True, help="the patch's source, named in the header")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--new-cells", action="store_true",
                        help="place new gates where their pins are, and take spares for the flops alone")
    parser.add_argument("--metal-only", action="store_true",
                        help="spares alone, spare flops keep their names, and new loads tap the base wiring")
    parser.add_argument("--reach", type=float, default=20.0, help="longest branch from a tap, in um")
    parser.add_argument("--avoid", nargs="*", default=[], help="spares that the mapping must not take")
    parser.add_argument("--flops-at-outputs", action="store_true",
                        help="take the spare flops nearest the pins that the patch drives (the register block)")
    parser.add_argument("--buffer-reach", type=float, default=None,
                        help="a long net takes a spare buffer only this near its driver, in um")
    parser.add_argument("--buffer-port", nargs="*", default=[],
                        help="inputs of the patch whose base net takes one spare buffer for all its loads")
    parser.add_argument("--avoid-tap", nargs="*", default=[],
                        help="NET:X:Y, places (um) within a micron of which no branch may start on NET")
    args = parser.parse_args()
    patch = Patch(args)
    if args.metal_only:
        map_metal_only(patch, args)
    elif args.new_cells:
        place_new_cells(patch, args)
    else:
        map_onto_spares(patch, args)


if __name__ == "__main__":
    main()
