#!/usr/bin/env python3
"""Map a synthesized ECO patch onto the spare cells of a base layout.

Reads the patch netlist, the anchors table and the dump of the base (flow/eco_dump.tcl), and writes the
connection list that the ECO stage applies. Each cell of the patch takes a free spare of its master near
the pins it connects; cells on the SRAM read and write paths go first.
"""

import argparse
import re
import sys

# A master with no free spare left is built from others
SUBSTITUTES = {
    "AND2x2_ASAP7_75t_L": ("NAND2x1_ASAP7_75t_L", "INVx1_ASAP7_75t_L"),
    "OR2x2_ASAP7_75t_L": ("NOR2x1_ASAP7_75t_L", "INVx1_ASAP7_75t_L"),
}
OUTPUT_PINS = {"Y", "QN"}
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


def read_dump(path):
    spares, anchors, loads, registers = {}, {}, {}, {}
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
        self.spares, self.anchors, self.loads, self.registers = read_dump(args.dump)
        self.inputs, self.outputs, self.cells, self.aliases = read_patch(args.patch)
        if "1'b0" in self.aliases.values() or "1'b1" in self.aliases.values():
            sys.exit("eco_map: the patch drives a constant")
        base_in = {}
        for port, anchor in self.anchors.items():
            base_in[port if anchor["kind"] == "net" else anchor["other"]] = anchor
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--source", required=True, help="the patch's source, named in the header")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--new-cells", action="store_true",
                        help="place new gates where their pins are, and take spares for the flops alone")
    args = parser.parse_args()
    patch = Patch(args)
    if args.new_cells:
        place_new_cells(patch, args)
    else:
        map_onto_spares(patch, args)


if __name__ == "__main__":
    main()
