#!/usr/bin/env python3
"""Route only the nets of a metal-only ECO, with every other wire held as it is."""

import argparse
import collections
import gc
import os
import re
import sys
import time

WIRING_KEYS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
HELD_OPTIONS = ("USE", "SOURCE", "WEIGHT", "PROPERTY")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class RouteError(Exception):
    pass


def read_text(path):
    try:
        with open(path, encoding="latin-1", newline="") as handle:
            return handle.read()
    except OSError as error:
        raise RouteError(f"cannot read {path}: {error}")


def write_text(path, text):
    partial = path + ".part"
    with open(partial, "w", encoding="latin-1", newline="") as handle:
        handle.write(text)
    os.replace(partial, path)


def tokens_of(text):
    if '"' in text:
        return re.findall(r'"[^"]*"|\S+', text)
    return text.split()


def integer(token, where):
    try:
        return int(token)
    except ValueError:
        raise RouteError(f"{where}: '{token}' is not an integer")


# Technology LEF

def read_technology(path, units):
    text = read_text(path)
    text = re.sub(r'"[^"]*"|#[^\n]*', "", text)
    lines = text.split("\n")
    widths = {}
    via_layers = {}
    index = 0
    while index < len(lines):
        match = re.match(r"\s*(LAYER|VIA)\s+(\S+)(\s+DEFAULT)?\s*$", lines[index], re.I)
        if not match:
            index += 1
            continue
        kind, name = match.group(1).upper(), match.group(2)
        end = index + 1
        while end < len(lines) and not re.match(rf"\s*END\s+{re.escape(name)}\s*$", lines[end]):
            end += 1
        if end == len(lines):
            raise RouteError(f"{path}: no END for {kind} {name}")
        statements = [s.split() for s in " ".join(lines[index + 1:end]).split(";")]
        if kind == "LAYER":
            if ["TYPE", "ROUTING"] in statements:
                found = [s[1] for s in statements if len(s) == 2 and s[0] == "WIDTH"]
                if not found:
                    raise RouteError(f"{path}: routing layer {name} has no WIDTH")
                width = float(found[0]) * units
                if abs(width - round(width)) > 1e-6:
                    raise RouteError(f"{path}: width of {name} is off the DEF grid")
                widths[name] = round(width)
        else:
            via_layers[name] = {s[1] for s in statements if len(s) == 2 and s[0] == "LAYER"}
        index = end + 1
    if not widths:
        raise RouteError(f"{path}: no routing layer")
    return widths, via_layers


# DEF sections and statements

class Section:
    def __init__(self, text, name):
        header = re.search(rf"(?m)^[ \t]*{name} (\d+) ;[^\n]*\n", text)
        self.found = header is not None
        if not self.found:
            return
        end = re.compile(rf"(?m)^[ \t]*END {name}\b").search(text, header.end())
        if end is None:
            raise RouteError(f"section {name} has no END")
        self.name = name
        self.start = header.start()
        self.body_start = header.end()
        self.body_end = end.start()
        self.count = int(header.group(1))
        self.statements = split_statements(text, self.body_start, self.body_end, name)
        if len(self.statements) != self.count:
            raise RouteError(f"{name} says {self.count} statements and holds {len(self.statements)}")


class Statement:
    def __init__(self, text, start, end):
        self.start = start
        self.end = end
        self.text = text[start:end]
        self.tokens = tokens_of(self.text)
        self.name = self.tokens[1]


def split_statements(text, body_start, body_end, section):
    starts = [m.start() for m in re.finditer(r"(?m)^[ \t]*-[ \t]", text[body_start:body_end])]
    if text[body_start:body_start + (starts[0] if starts else body_end - body_start)].strip():
        raise RouteError(f"{section}: text before the first statement")
    statements = []
    for number, offset in enumerate(starts):
        start = body_start + offset
        limit = body_start + starts[number + 1] if number + 1 < len(starts) else body_end
        chunk = text[start:limit]
        stop = chunk.rstrip().rfind(";")
        if stop < 0 or chunk[stop + 1:].strip():
            raise RouteError(f"{section}: statement at offset {start} does not end with ';'")
        start += len(chunk) - len(chunk.lstrip())
        statement = Statement(text, start, body_start + offset + stop + 1)
        if statement.tokens.count(";") != 1 or statement.tokens[-1] != ";":
            raise RouteError(f"{section}: cannot split the statement of {statement.name}")
        statements.append(statement)
    return statements


def statement_map(section):
    found = {}
    for statement in section.statements:
        if statement.name in found:
            raise RouteError(f"{section.name}: {statement.name} is given twice")
        found[statement.name] = statement
    return found


def nondefault_rules(text):
    rules = {}
    section = Section(text, "NONDEFAULTRULES")
    if not section.found:
        return rules
    for statement in section.statements:
        layers = {}
        tokens = statement.tokens
        for index, token in enumerate(tokens):
            if token == "LAYER" and tokens[index - 1] == "+":
                name = tokens[index + 1]
                where = f"rule {statement.name}, layer {name}"
                width = integer(tokens[tokens.index("WIDTH", index) + 1], where)
                extension = None
                following = tokens[index + 2:]
                stop = following.index("+") if "+" in following else len(following)
                if "WIREEXT" in following[:stop]:
                    extension = integer(following[following.index("WIREEXT") + 1], where)
                layers[name] = (width, extension)
        rules[statement.name] = layers
    return rules


def def_via_layers(text):
    found = {}
    section = Section(text, "VIAS")
    if not section.found:
        return found
    for statement in section.statements:
        tokens = statement.tokens
        layers = set()
        for index, token in enumerate(tokens):
            if token == "LAYERS":
                layers.update(tokens[index + 1:index + 4])
            elif token == "RECT" and tokens[index - 1] == "+":
                layers.add(tokens[index + 1])
        found[statement.name] = layers
    return found


class Design:
    def __init__(self, path, lef_path):
        self.path = path
        self.text = read_text(path)
        units = re.search(r"(?m)^\s*UNITS DISTANCE MICRONS (\d+) ;", self.text)
        if units is None:
            raise RouteError(f"{path}: no UNITS DISTANCE MICRONS")
        self.widths, lef_vias = read_technology(lef_path, int(units.group(1)))
        self.vias = dict(lef_vias)
        self.vias.update(def_via_layers(self.text))
        self.via_pairs = {via: [layer for layer in layers if layer in self.widths]
                          for via, layers in self.vias.items()}
        self.rules = nondefault_rules(self.text)
        self.shape_cache = {}
        self.special = Section(self.text, "SPECIALNETS")
        self.nets = Section(self.text, "NETS")
        if not self.nets.found:
            raise RouteError(f"{path}: no NETS section")


# Net statements

class Net:
    def __init__(self, statement):
        tokens = statement.tokens
        self.name = tokens[1]
        self.connections = []
        index = 2
        while tokens[index] == "(":
            close = tokens.index(")", index)
            self.connections.append(tuple(tokens[index + 1:close]))
            index = close + 1
        self.options = []
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise RouteError(f"net {self.name}: unexpected '{tokens[index]}'")
            stop = index + 1
            while tokens[stop] not in ("+", ";") or (tokens[stop] == "+" and self.inside_wiring(tokens, index, stop)):
                stop += 1
            self.options.append((tokens[index + 1], tokens[index + 2:stop]))
            index = stop

    @staticmethod
    def inside_wiring(tokens, begin, plus):
        return False

    def wiring(self):
        return [words for key, words in self.options if key in WIRING_KEYS]

    def option(self, key):
        for name, words in self.options:
            if name == key:
                return words
        return None


class SpecialNet(Net):
    @staticmethod
    def inside_wiring(tokens, begin, plus):
        # SHAPE, STYLE and MASK belong to the wiring before them, and so does
        # a RECT, POLYGON or VIA right after ROUTED
        if tokens[begin + 1] not in WIRING_KEYS + ("SHIELD",):
            return False
        return tokens[plus + 1] in ("SHAPE", "STYLE", "MASK") or (
            plus == begin + 2 and tokens[plus + 1] in ("RECT", "POLYGON", "VIA"))


def point(tokens, index, previous, where):
    if tokens[index] != "(":
        raise RouteError(f"{where}: expected a point, found '{tokens[index]}'")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise RouteError(f"{where}: point ( {' '.join(values)} ) is not understood")
    x = previous[0] if values[0] == "*" else integer(values[0], where)
    y = previous[1] if values[1] == "*" else integer(values[1], where)
    extension = integer(values[2], where) if len(values) == 3 else None
    return (x, y, extension), close + 1


class Wiring:
    """Segments, vias and patches of one net, with widths and extensions resolved."""

    def __init__(self, name):
        self.name = name
        self.segments = []
        self.vias = []
        self.rects = []

    def shapes(self):
        found = collections.Counter()
        for layer, width, start, end in self.segments:
            found[("R", layer) + segment_box(self.name, width, start, end)] += 1
        for layer, via, x, y in self.vias:
            found[("V", via, x, y)] += 1
        for layer, box in self.rects:
            found[("R", layer) + box] += 1
        return found

    def empty(self):
        return not (self.segments or self.vias or self.rects)


def segment_box(name, width, start, end):
    (x1, y1, e1), (x2, y2, e2) = start, end
    half = width // 2
    if y1 == y2 and x1 != x2:
        if x1 > x2:
            (x1, e1), (x2, e2) = (x2, e2), (x1, e1)
        return (x1 - e1, y1 - half, x2 + e2, y1 + half)
    if x1 == x2 and y1 != y2:
        if y1 > y2:
            (y1, e1), (y2, e2) = (y2, e2), (y1, e1)
        return (x1 - half, y1 - e1, x1 + half, y2 + e2)
    raise RouteError(f"net {name}: segment ({x1} {y1}) to ({x2} {y2}) is not a horizontal or vertical line")


def next_layer(design, name, via, layer):
    if via not in design.vias:
        raise RouteError(f"net {name}: via {via} is not defined")
    routing = design.via_pairs[via]
    if layer not in routing or len(routing) != 2:
        raise RouteError(f"net {name}: via {via} does not connect {layer}")
    return routing[0] if routing[1] == layer else routing[1]


def regular_wiring(design, net):
    """Shapes of a net's NETS wiring, as the DEF rules for regular wiring draw them."""
    wiring = Wiring(net.name)
    rule = {}
    rule_name = net.option("NONDEFAULTRULE")
    if rule_name is not None:
        if rule_name[0] not in design.rules:
            raise RouteError(f"net {net.name}: rule {rule_name[0]} is not defined")
        rule = design.rules[rule_name[0]]
    for words in net.wiring():
        paths = [[]]
        for word in words:
            if word == "NEW":
                paths.append([])
            else:
                paths[-1].append(word)
        for path in paths:
            regular_path(design, net.name, rule, path + [";"], wiring)
    return wiring


def net_shapes(design, statement):
    if statement.name not in design.shape_cache:
        design.shape_cache[statement.name] = regular_wiring(design, Net(statement)).shapes()
    return design.shape_cache[statement.name]


def regular_path(design, name, rule, tokens, wiring):
    where = f"net {name}"
    layer = tokens[0]
    if layer not in design.widths:
        raise RouteError(f"{where}: layer {layer} is not a routing layer")
    index = 1
    taper = False
    if tokens[index] == "TAPER":
        taper = True
        index += 1
    elif tokens[index] in ("TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
        raise RouteError(f"{where}: {tokens[index]} in the wiring is not converted")

    def width_of(layer):
        if not taper and layer in rule:
            width, extension = rule[layer]
        else:
            width, extension = design.widths[layer], None
        if width % 2:
            raise RouteError(f"{where}: odd width {width} on {layer}")
        return width, width // 2 if extension is None else extension

    current, index = point(tokens, index, (0, 0), where)
    while tokens[index] != ";":
        token = tokens[index]
        if token == "(":
            following, index = point(tokens, index, current, where)
            width, extension = width_of(layer)
            start = (current[0], current[1], extension if current[2] is None else current[2])
            end = (following[0], following[1], extension if following[2] is None else following[2])
            wiring.segments.append((layer, width, start, end))
            current = following
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise RouteError(f"{where}: RECT is not understood")
            dx1, dy1, dx2, dy2 = (integer(value, where) for value in tokens[index + 2:index + 6])
            wiring.rects.append((layer, (current[0] + dx1, current[1] + dy1, current[0] + dx2, current[1] + dy2)))
            index += 7
        elif token in ("MASK", "VIRTUAL"):
            raise RouteError(f"{where}: {token} in the wiring is not converted")
        else:
            if tokens[index + 1] in ORIENTS:
                raise RouteError(f"{where}: via {token} has an orientation, which is not converted")
            wiring.vias.append((layer, token, current[0], current[1]))
            layer = next_layer(design, name, token, layer)
            index += 1


def special_wiring(design, net):
    """Shapes of a net's SPECIALNETS wiring, whose ends are flush unless an extension is given."""
    wiring = Wiring(net.name)
    where = f"special net {net.name}"
    for key, words in net.options:
        if key not in WIRING_KEYS + ("SHIELD",):
            if key in ("RECT", "POLYGON", "VIA"):
                raise RouteError(f"{where}: + {key} outside its wiring is not read")
            continue
        tokens = list(words[1:] if key == "SHIELD" else words) + [";"]
        index = 0
        while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "MASK"):
            index += 3
        if tokens[index] == "+":
            if tokens[index + 1] != "RECT":
                raise RouteError(f"{where}: + {tokens[index + 1]} in the wiring is not read")
            layer = tokens[index + 2]
            first, after = point(tokens, index + 3, (0, 0), where)
            second, after = point(tokens, after, first, where)
            if tokens[after] != ";":
                raise RouteError(f"{where}: RECT is not understood")
            wiring.rects.append((layer, (min(first[0], second[0]), min(first[1], second[1]),
                                         max(first[0], second[0]), max(first[1], second[1]))))
            continue
        paths = [[]]
        for token in tokens[index:-1]:
            if token == "NEW":
                paths.append([])
            else:
                paths[-1].append(token)
        for path in paths:
            special_path(design, where, path + [";"], wiring)
    return wiring


def special_path(design, where, tokens, wiring):
    layer = tokens[0]
    width = integer(tokens[1], where)
    index = 2
    while tokens[index] == "+":
        if tokens[index + 1] != "SHAPE":
            raise RouteError(f"{where}: + {tokens[index + 1]} in the wiring is not read")
        index += 3
    current, index = point(tokens, index, (0, 0), where)
    while tokens[index] != ";":
        token = tokens[index]
        if token == "(":
            following, index = point(tokens, index, current, where)
            start = (current[0], current[1], current[2] or 0)
            end = (following[0], following[1], following[2] or 0)
            wiring.segments.append((layer, width, start, end))
            current = following
        else:
            if tokens[index + 1] in ORIENTS + ("DO",) or token in ("MASK", "RECT"):
                raise RouteError(f"{where}: '{token} {tokens[index + 1]}' is not read")
            wiring.vias.append((layer, token, current[0], current[1]))
            layer = next_layer(design, where, token, layer)
            index += 1


# Hold: every net that the ECO did not touch becomes special wiring

def special_text(net, wiring):
    header = " ".join(["    -", net.name] + ["( " + " ".join(c) + " )" for c in net.connections])
    for key, words in net.options:
        if key in HELD_OPTIONS:
            header += " + " + " ".join([key] + words)
        elif key in ("FIXED", "COVER", "NOSHIELD"):
            raise RouteError(f"net {net.name}: + {key} wiring is not converted")
        elif key not in ("ROUTED", "NONDEFAULTRULE"):
            raise RouteError(f"net {net.name}: + {key} has no place in SPECIALNETS")
    lines = [header]
    elements = []
    for layer, width, start, end in wiring.segments:
        elements.append(f"{layer} {width} ( {start[0]} {start[1]} {start[2]} ) ( {end[0]} {end[1]} {end[2]} )")
    for layer, via, x, y in wiring.vias:
        elements.append(f"{layer} 0 ( {x} {y} ) {via}")
    for number, element in enumerate(elements):
        lines.append(("      + ROUTED " if number == 0 else "      NEW ") + element)
    for layer, box in wiring.rects:
        lines.append(f"      + ROUTED + RECT {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )")
    return "\n".join(lines) + " ;\n"


def read_touched(path, design):
    names = []
    for line in read_text(path).splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            names.append(line)
    if not names:
        raise RouteError(f"{path}: no net is listed")
    if len(set(names)) != len(names):
        raise RouteError(f"{path}: a net is listed twice")
    nets = statement_map(design.nets)
    specials = statement_map(design.special) if design.special.found else {}
    for name in names:
        if name in specials:
            raise RouteError(f"{name} is a special net")
        if name not in nets:
            raise RouteError(f"{name} is not a net of {design.path}")
    return set(names)


def hold(args):
    design = Design(args.def_path, args.lef)
    touched = read_touched(args.touched, design)

    held = []
    kept = []
    routed = 0
    for statement in design.nets.statements:
        net = Net(statement)
        if net.name in touched:
            kept.append(unrouted_text(net))
            continue
        wiring = regular_wiring(design, net)
        routed += not wiring.empty()
        held.append(special_text(net, wiring))

    text = design.text
    if design.special.found:
        special = design.special
        if special.start > design.nets.start:
            raise RouteError(f"{args.def_path}: SPECIALNETS comes after NETS")
        pieces = [text[:special.start], f"SPECIALNETS {special.count + len(held)} ;\n",
                  text[special.body_start:special.body_end], *held,
                  text[special.body_end:design.nets.start]]
    else:
        pieces = [text[:design.nets.start], f"SPECIALNETS {len(held)} ;\n", *held, "END SPECIALNETS\n"]
    pieces += [f"NETS {len(kept)} ;\n", *kept, text[design.nets.body_end:]]
    write_text(args.out, "".join(pieces))
    print(f"eco_route: touched nets {len(touched)}, held nets {len(held)} "
          f"({routed} routed, {len(held) - routed} without wiring)")


def unrouted_text(net):
    parts = ["    -", net.name] + ["( " + " ".join(c) + " )" for c in net.connections]
    for key, words in net.options:
        if key not in WIRING_KEYS:
            parts += ["+", key] + words
    return " ".join(parts) + " ;\n"


# Splice: the routed nets go back into the patched DEF, the rest stays byte for byte

def wiring_span(statement):
    """Offsets in the statement text of its wiring, as (start, end), or None."""
    spans = [(m.start(), m.group(1)) for m in re.finditer(r'"[^"]*"|(?<!\S)\+\s+(\S+)', statement.text)
             if m.group(1) is not None]
    start = None
    end = None
    for number, (offset, key) in enumerate(spans):
        if key in WIRING_KEYS and start is None:
            start = offset
        if start is not None and key not in WIRING_KEYS:
            end = offset
            if any(later in WIRING_KEYS for _, later in spans[number:]):
                raise RouteError(f"net {statement.name}: wiring is split by other options")
            break
    if start is None:
        return None
    if end is None:
        end = statement.text.rstrip().rfind(";")
    return start, end


def compare_untouched(before, after, touched):
    """Shapes of every net outside the touched set, net by net; returns the count compared."""
    old = statement_map(before.nets)
    new = statement_map(after.nets)
    if set(old) != set(new):
        missing = sorted(set(old) - set(new))[:5]
        extra = sorted(set(new) - set(old))[:5]
        raise RouteError(f"the nets differ, missing {missing}, added {extra}")
    compared = 0
    differing = []
    for name, statement in old.items():
        if name in touched:
            continue
        first = net_shapes(before, statement)
        second = net_shapes(after, new[name])
        compared += sum(first.values())
        if first != second or Net(statement).connections != Net(new[name]).connections:
            differing.append(name)
    if differing:
        raise RouteError(f"{len(differing)} untouched nets changed, first {differing[:5]}")
    return compared


def check_held(design, routed, touched):
    """The held nets come back from the router with exactly the shapes they went in with."""
    specials = statement_map(routed.special) if routed.special.found else {}
    compared = 0
    differing = []
    for statement in design.nets.statements:
        if statement.name in touched:
            continue
        before = net_shapes(design, statement)
        if statement.name not in specials:
            if before:
                raise RouteError(f"held net {statement.name} is missing from the routed DEF")
            continue
        after = special_wiring(routed, SpecialNet(specials[statement.name])).shapes()
        compared += sum(before.values())
        if before != after:
            differing.append(statement.name)
    if differing:
        raise RouteError(f"{len(differing)} held nets came back changed, first {differing[:5]}")
    return compared


def splice(args):
    design = Design(args.def_path, args.lef)
    touched = read_touched(args.touched, design)
    routed = Design(args.routed, args.lef)
    routed_nets = statement_map(routed.nets)

    replacements = []
    layer_use = collections.Counter()
    via_use = collections.Counter()
    unrouted = []
    single = 0
    for statement in design.nets.statements:
        if statement.name not in touched:
            continue
        if statement.name not in routed_nets:
            raise RouteError(f"touched net {statement.name} is not in the NETS of {args.routed}")
        source = routed_nets[statement.name]
        old_net, new_net = Net(statement), Net(source)
        if collections.Counter(old_net.connections) != collections.Counter(new_net.connections):
            raise RouteError(f"net {statement.name} has other pins in {args.routed}")
        wiring = regular_wiring(routed, new_net)
        if wiring.empty() and len(old_net.connections) > 1:
            unrouted.append(statement.name)
            continue
        single += wiring.empty()
        for layer, width, start, end in wiring.segments:
            layer_use[layer] += abs(end[0] - start[0]) + abs(end[1] - start[1])
        for layer, via, x, y in wiring.vias:
            if via not in design.vias:
                raise RouteError(f"net {statement.name}: via {via} is not defined in {args.def_path}")
            via_use[via] += 1

        # The patched statement keeps its own text, and any wiring that it
        # still carries gives way to the router's
        old_span = wiring_span(statement)
        text = statement.text
        if old_span is not None:
            text = text[:old_span[0]] + text[old_span[1]:]
        text = text.rstrip()[:-1].rstrip()
        span = wiring_span(source)
        if span is not None:
            text += "\n      " + source.text[span[0]:span[1]].strip()
        replacements.append((statement.start, statement.end, text + " ;"))
    if unrouted:
        raise RouteError(f"{len(unrouted)} touched nets are unrouted, first {unrouted[:5]}")
    strays = [name for name, statement in routed_nets.items()
              if name not in touched and not regular_wiring(routed, Net(statement)).empty()]
    if strays:
        raise RouteError(f"the router wired {len(strays)} nets that were held, first {strays[:5]}")
    held_shapes = check_held(design, routed, touched)

    pieces = []
    position = 0
    for start, end, text in replacements:
        pieces += [design.text[position:start], text]
        position = end
    pieces.append(design.text[position:])
    write_text(args.out + ".unchecked", "".join(pieces))

    # The written file is read back and checked before it takes its name
    spliced = Design(args.out + ".unchecked", args.lef)
    untouched_shapes = compare_untouched(design, spliced, touched)
    if strip_touched(design, touched) != strip_touched(spliced, touched):
        raise RouteError("text outside the touched nets differs")
    os.replace(args.out + ".unchecked", args.out)

    print(f"eco_route: touched nets routed {len(replacements) - single} of {len(touched)}"
          + (f" ({single} with one pin need no wire)" if single else ""))
    print(f"eco_route: held nets {len(design.nets.statements) - len(touched)}, "
          f"shapes compared {untouched_shapes} in the spliced DEF and {held_shapes} in the router's")
    print("eco_route: touched wire um " + ", ".join(
        f"{layer} {length / 1000:.1f}" for layer, length in sorted(layer_use.items())))
    print("eco_route: touched vias " + ", ".join(f"{via} {count}" for via, count in sorted(via_use.items())))


def strip_touched(design, touched):
    pieces = []
    position = 0
    for statement in design.nets.statements:
        if statement.name in touched:
            pieces.append(design.text[position:statement.start])
            position = statement.end
    pieces.append(design.text[position:])
    return "".join(pieces)


def compare(args):
    before = Design(args.def_path, args.lef)
    after = Design(args.other, args.lef)
    touched = read_touched(args.touched, before)
    shapes = compare_untouched(before, after, touched)
    print(f"eco_route: untouched nets {len(before.nets.statements) - len(touched)} match, shapes compared {shapes}")


# Metal-only ECO: touched nets keep their wiring, pins that leave a net take
# their own stub with them, and each new load is routed as a branch from a
# pseudo-pin on the net's wire

def read_cell_pins(paths, units):
    """M1 to M3 rectangles of every pin of every cell master, in database units, and each master's size."""
    pins, sizes = {}, {}
    for path in paths:
        master = pin = layer = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master, pin = words[1], None
            elif words[0] == "SIZE" and master:
                sizes[master] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and layer:
                box = tuple(round(float(value) * units) for value in words[1:5])
                pins.setdefault((master, pin), []).append((layer, box))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = layer = None
    return pins, sizes


def placed_boxes(shapes, size, x, y, orient):
    width, height = size
    found = []
    for layer, (x1, y1, x2, y2) in shapes:
        if orient == "N":
            box = (x + x1, y + y1, x + x2, y + y2)
        elif orient == "FS":
            box = (x + x1, y + height - y2, x + x2, y + height - y1)
        elif orient == "S":
            box = (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
        elif orient == "FN":
            box = (x + width - x2, y + y1, x + width - x1, y + y2)
        else:
            raise RouteError(f"orientation {orient} of a cell is not converted")
        found.append((layer, box))
    return found


def component_places(design):
    section = Section(design.text, "COMPONENTS")
    places = {}
    for statement in section.statements:
        tokens = statement.tokens
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED") and tokens[index - 1] == "+":
                places[tokens[1]] = (tokens[2], int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
    return places


def via_boxes(design, lef_path, units):
    """Metal rectangles of each LEF via, relative to its origin."""
    boxes = {}
    text = read_text(lef_path)
    for match in re.finditer(r"(?ms)^VIA (\S+).*?^END \1", text):
        layer = None
        for line in match.group(0).splitlines():
            words = line.split()
            if words and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "RECT" and layer in design.widths:
                boxes.setdefault(match.group(1), []).append(
                    (layer, tuple(round(float(value) * units) for value in words[1:5])))
    return boxes


def touching(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


class Elements:
    """A net's regular wiring as separate elements, each with its metal rectangles."""

    def __init__(self, design, net, vias):
        wiring = regular_wiring(design, net)
        self.items = []
        for layer, width, start, end in wiring.segments:
            box = segment_box(net.name, width, start, end)
            self.items.append((("segment", layer, width, start, end), [(layer, box)]))
        for layer, via, x, y in wiring.vias:
            if via not in vias:
                raise RouteError(f"net {net.name}: via {via} has no shapes in the LEF")
            self.items.append((("via", layer, via, x, y),
                               [(metal, (x + b[0], y + b[1], x + b[2], y + b[3])) for metal, b in vias[via]]))
        for layer, box in wiring.rects:
            self.items.append((("rect", layer, box), [(layer, box)]))

    def neighbours(self):
        links = [set() for _ in self.items]
        for first in range(len(self.items)):
            for second in range(first + 1, len(self.items)):
                if any(a == b and touching(p, q) for a, p in self.items[first][1] for b, q in self.items[second][1]):
                    links[first].add(second)
                    links[second].add(first)
        return links


def element_text(element):
    kind = element[0]
    if kind == "segment":
        _, layer, width, start, end = element
        return f"{layer} ( {start[0]} {start[1]} {start[2]} ) ( {end[0]} {end[1]} {end[2]} )"
    if kind == "via":
        _, layer, via, x, y = element
        return f"{layer} ( {x} {y} ) {via}"
    _, layer, (x1, y1, x2, y2) = element
    return f"{layer} ( {x1} {y1} ) RECT ( 0 0 {x2 - x1} {y2 - y1} )"


def wiring_text(elements):
    if not elements:
        return ""
    return "\n      + ROUTED " + "\n      NEW ".join(element_text(element) for element in elements)


def read_lines(path):
    return [line.split() for line in read_text(path).splitlines() if line.strip() and not line.startswith("#")]


def pin_boxes(pins_of, places, inst, pin):
    if inst not in places:
        raise RouteError(f"no placed cell {inst}")
    master, x, y, orient = places[inst]
    if (master, pin) not in pins_of:
        raise RouteError(f"no pin {pin} of {master} in the cell LEFs")
    return placed_boxes(pins_of[(master, pin)], pins_of["size"][master], x, y, orient)


def trimmed(design, statement, left, tapped, pins_of, places, vias):
    """The net's wiring without the stubs of the pins that left it; fails when a stub is not a dead end."""
    net = Net(statement)
    elements = Elements(design, net, vias)
    if not left:
        return [item for item, _ in elements.items], 0
    links = elements.neighbours()
    staying = [pin_boxes(pins_of, places, inst, pin) for inst, pin in net.connections
               if inst != "PIN" and (inst, pin) not in tapped]
    leaving = [pin_boxes(pins_of, places, inst, pin) for inst, pin in left]

    def touches(index, boxes_list):
        return any(a == b and touching(p, q) for boxes in boxes_list for a, p in elements.items[index][1] for b, q in boxes)

    removed = set()

    def joined_without(index, live):
        """Whether the live neighbours of an element still meet when it goes."""
        seen = {live[0]}
        todo = [live[0]]
        while todo:
            here = todo.pop()
            for other in links[here]:
                if other != index and other not in removed and other not in seen:
                    seen.add(other)
                    todo.append(other)
        return all(other in seen for other in live)

    # An element on a leaving pin goes when the wires beside it still meet
    # without it, and then the dead ends that it leaves go one by one
    def one_sided(index, live):
        """A via whose live neighbours all meet it on one of its layers is a dead end on the other."""
        item, boxes = elements.items[index]
        if item[0] != "via":
            return False
        sides = set()
        for other in live:
            for layer, box in boxes:
                if any(name == layer and touching(box, other_box) for name, other_box in elements.items[other][1]):
                    sides.add(layer)
        return len(sides) == 1

    def open_end(index, live):
        """A wire with an end that meets nothing that stays."""
        item, boxes = elements.items[index]
        if item[0] != "segment":
            return False
        _, layer, width, start, end = item
        for x, y, extension in (start, end):
            half = max(extension, width // 2)
            square = (x - half, y - half, x + half, y + half)
            if not any(name == layer and touching(square, box) for other in live
                       for name, box in elements.items[other][1]) and \
                    not any(name == layer and touching(square, box) for pin in staying for name, box in pin):
                return True
        return False

    todo = [index for index in range(len(elements.items)) if touches(index, leaving)]
    while todo:
        index = todo.pop()
        if index in removed or touches(index, staying):
            continue
        live = [other for other in links[index] if other not in removed]
        if len(live) > 1 and not ((touches(index, leaving) or one_sided(index, live) or open_end(index, live))
                                  and joined_without(index, live)):
            continue
        removed.add(index)
        todo.extend(live)
    kept = [index for index in range(len(elements.items)) if index not in removed]
    for index in kept:
        if touches(index, leaving):
            raise RouteError(f"net {net.name}: a kept wire still touches a pin that left the net")
    return [elements.items[index][0] for index in kept], len(removed)


def wiring_boxes(elements):
    boxes = []
    for element in elements:
        if element[0] == "segment":
            _, layer, width, start, end = element
            boxes.append((layer, segment_box("", width, start, end)))
        elif element[0] == "rect":
            boxes.append((element[1], element[2]))
    return boxes


def tap_groups(taps):
    """Loads that tap one net at the same point share one branch: ((layer, x, y), [(inst, pin)])."""
    groups = {}
    for inst, pin, layer, x, y in taps:
        groups.setdefault((layer, x, y), []).append((inst, pin))
    return sorted(groups.items())


def kept_wiring(design, statement, left, taps, pins_of, places, vias, tap_layers=("M2", "M3", "M4", "M5")):
    """(elements, removed) of a touched net. A net whose stubs took every wire on the tap layers, such as a
    two-pin net whose load left, keeps nothing and is routed whole from its pins."""
    tapped = {(inst, pin) for inst, pin, *_ in taps}
    elements, removed = trimmed(design, statement, left, tapped, pins_of, places, vias)
    if not taps or not elements:
        return elements, removed
    boxes = []
    for element in elements:
        if element[0] == "segment":
            _, layer, width, start, end = element
            boxes.append((layer, segment_box(statement.name, width, start, end)))
        elif element[0] == "rect":
            boxes.append((element[1], element[2]))
    for inst, pin, layer, x, y in taps:
        if not any(name == layer and touching(box, (x, y, x, y)) for name, box in boxes):
            if any(name in tap_layers for name, _ in boxes):
                raise RouteError(f"tap of {statement.name} at ({x} {y}) on {layer} lies on a wire that left with a stub")
            return [], removed + len(elements)
    return elements, removed


def pseudo_pins(design, name, elements, taps, vertical):
    """(branch net, layer, box, x, y, loads) of each tap: a stretch of the tapped wire, ten widths each way,
    on which the branch may land anywhere."""
    found = []
    for number, ((layer, x, y), loads) in enumerate(tap_groups(taps), 1):
        width = design.widths[layer]
        reach = 10 * width
        if layer in vertical:
            box = (x - width // 2, y - reach, x + width // 2, y + reach)
        else:
            box = (x - reach, y - width // 2, x + reach, y + width // 2)
        # The pseudo-pin stays on the wire that it taps, so that it never
        # reaches a neighbour on the same track
        under = [b for layer_, b in wiring_boxes(elements) if layer_ == layer and touching(b, (x, y, x, y))]
        if not under:
            raise RouteError(f"tap of {name} at ({x} {y}) on {layer} lies on no wire of the net")
        wire = max(under, key=lambda b: (b[2] - b[0]) + (b[3] - b[1]))
        box = (max(box[0], wire[0]), max(box[1], wire[1]), min(box[2], wire[2]), min(box[3], wire[3]))
        found.append((f"{name}__eco_tap{number}", layer, box, x, y, loads))
    return found


def held_wiring(design, name, elements):
    """The wiring that a touched net keeps in the scratch session. Its pseudo-pins lie on it, and the
    router's markers between a branch and its own net are left to the graft step."""
    wiring = Wiring(name)
    for element in elements:
        regular_path(design, name, {}, element_text(element).split() + [";"], wiring)
    return wiring


def branch(args):
    """The scratch DEF of a metal-only ECO: every net held, touched nets with their trimmed wiring, and a
    stub net from each new load to a pseudo-pin on its tap."""
    design = Design(args.def_path, args.lef)
    units = int(re.search(r"(?m)^\s*UNITS DISTANCE MICRONS (\d+) ;", design.text).group(1))
    touched = read_touched(args.touched, design)
    pins_of, sizes = read_cell_pins(args.cell_lef, units)
    pins_of["size"] = sizes
    places = component_places(design)
    vias = via_boxes(design, args.lef, units)
    left = {}
    for inst, pin, net in read_lines(args.left):
        left.setdefault(net, []).append((inst, pin))
    taps = {}
    for net, inst, pin, layer, x, y in read_lines(args.taps):
        taps.setdefault(net, []).append((inst, pin, layer, int(x), int(y)))
    for net in set(left) | set(taps):
        if net not in touched:
            raise RouteError(f"net {net} has a tap or a leaving pin and is not touched")

    held, kept, pseudo = [], [], []
    stubs = 0
    trims = []
    for statement in design.nets.statements:
        net = Net(statement)
        if net.name not in touched:
            held.append(special_text(net, regular_wiring(design, net)))
            continue
        tapped = {(inst, pin) for inst, pin, *_ in taps.get(net.name, [])}
        for inst, pin in tapped:
            if (inst, pin) not in net.connections:
                raise RouteError(f"tap of {net.name} names {inst}/{pin}, which is not on the net")
        elements, removed = kept_wiring(design, statement, left.get(net.name, []), taps.get(net.name, []),
                                        pins_of, places, vias)
        trims.append((net.name, removed, len(elements)))
        if not elements:
            # A new net, or one whose wiring went with its stubs, is routed whole
            kept.append(unrouted_text(net))
            continue
        # The net is held with its own wiring; its new loads become stub nets
        stay = Net(statement)
        stay.connections = [c for c in net.connections if c not in tapped]
        ends = pseudo_pins(design, net.name, elements, taps.get(net.name, []), args.vertical)
        held.append(special_text(stay, held_wiring(design, net.name, elements)))
        for name, layer, box, x, y, loads in ends:
            stubs += 1
            pseudo.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                          f"      + PORT + LAYER {layer} ( {box[0] - x} {box[1] - y} ) ( {box[2] - x} {box[3] - y} )"
                          f" + FIXED ( {x} {y} ) N ;\n")
            kept.append(f"    - {name} ( PIN {name} ) " + " ".join(f"( {inst} {pin} )" for inst, pin in loads)
                        + " + USE SIGNAL ;\n")

    text = design.text
    pins = Section(text, "PINS")
    special = design.special
    if not (pins.found and special.found and pins.start < special.start < design.nets.start):
        raise RouteError(f"{args.def_path}: PINS, SPECIALNETS and NETS are not in that order")
    pieces = [text[:pins.start], f"PINS {pins.count + len(pseudo)} ;\n", text[pins.body_start:pins.body_end], *pseudo,
              text[pins.body_end:special.start], f"SPECIALNETS {special.count + len(held)} ;\n",
              text[special.body_start:special.body_end], *held, text[special.body_end:design.nets.start],
              f"NETS {len(kept)} ;\n", *kept, text[design.nets.body_end:]]
    write_text(args.out, "".join(pieces))
    with open(args.trims, "w") as handle:
        for name, removed, count in trims:
            handle.write(f"{name} {removed} {count}\n")
    print(f"eco_route: touched nets {len(touched)}, branches {stubs}, held nets {len(held)}, "
          f"stub elements removed {sum(t[1] for t in trims)} on {sum(1 for t in trims if t[1])} nets")


def branch_markers(path):
    """The router's markers, less those between a branch and the net whose wire it starts from."""
    text = read_text(path)
    markers = re.findall(r"violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)", text)
    if text.strip() and not markers:
        raise RouteError(f"{path}: no marker could be read")
    faults = []
    own = 0
    for kind, sources, box in markers:
        nets = sorted(set(re.findall(r"net:(\S+)", sources)))
        parents = {re.sub(r"__eco_tap\d+$", "", net) for net in nets}
        if len(nets) == 2 and len(parents) == 1 and any("__eco_tap" in net for net in nets):
            own += 1
            continue
        faults.append(f"{kind.strip()} {' '.join(nets)} {box.strip()}")
    return own, faults


def graft(args):
    """Each touched net gets its trimmed wiring and the router's branches; everything else stays."""
    own, faults = branch_markers(args.markers)
    print(f"eco_route: router markers {own + len(faults)}, {own} of them between a branch and its own net")
    if faults:
        for fault in faults[:20]:
            print(f"eco_route: marker {fault}")
        raise RouteError(f"{len(faults)} router markers are not between a branch and its own net")
    design = Design(args.def_path, args.lef)
    units = int(re.search(r"(?m)^\s*UNITS DISTANCE MICRONS (\d+) ;", design.text).group(1))
    touched = read_touched(args.touched, design)
    routed = Design(args.routed, args.lef)
    routed_nets = statement_map(routed.nets)
    routed_special = statement_map(routed.special)
    pins_of, sizes = read_cell_pins(args.cell_lef, units)
    pins_of["size"] = sizes
    places = component_places(design)
    vias = via_boxes(design, args.lef, units)
    left = {}
    for inst, pin, net in read_lines(args.left):
        left.setdefault(net, []).append((inst, pin))
    taps = {}
    for net, inst, pin, layer, x, y in read_lines(args.taps):
        taps.setdefault(net, []).append((inst, pin, layer, int(x), int(y)))

    replacements = []
    layer_use = collections.Counter()
    for statement in design.nets.statements:
        if statement.name not in touched:
            continue
        net = Net(statement)
        tapped = taps.get(net.name, [])
        elements, removed = kept_wiring(design, statement, left.get(net.name, []), tapped, pins_of, places, vias)
        new = []
        if elements:
            # The held wiring must come back from the router unchanged
            if net.name not in routed_special:
                raise RouteError(f"held net {net.name} is missing from the routed DEF")
            ends = pseudo_pins(design, net.name, elements, tapped, args.vertical)
            wiring = held_wiring(design, net.name, elements)
            if special_wiring(routed, SpecialNet(routed_special[net.name])).shapes() != wiring.shapes():
                raise RouteError(f"held wiring of {net.name} came back changed")
            for number in range(1, len(tap_groups(tapped)) + 1):
                name = f"{net.name}__eco_tap{number}"
                if name not in routed_nets:
                    raise RouteError(f"branch {name} is not in the routed DEF")
                branch_net = Net(routed_nets[name])
                branch_wiring = regular_wiring(routed, branch_net)
                if branch_wiring.empty():
                    raise RouteError(f"branch {name} is not routed")
                pieces, elements = joined(branch_wiring, elements, vias)
                new += [element_text(piece) for piece in pieces]
                for piece in pieces:
                    if piece[0] == "segment":
                        layer_use[piece[1]] += abs(piece[4][0] - piece[3][0]) + abs(piece[4][1] - piece[3][1])
        else:
            if net.name not in routed_nets:
                raise RouteError(f"net {net.name} is not in the routed DEF")
            routed_net = Net(routed_nets[net.name])
            routed_wiring = regular_wiring(routed, routed_net)
            if routed_wiring.empty() and len(net.connections) > 1:
                raise RouteError(f"net {net.name} is not routed")
            new += branch_words(routed_net)
            for layer, width, start, end in routed_wiring.segments:
                layer_use[layer] += abs(end[0] - start[0]) + abs(end[1] - start[1])
        head = statement.text
        span = wiring_span(statement)
        # The held wiring is compared above before any split, so the check
        # holds the metal, not the way it is written
        if span is not None:
            head = head[:span[0]] + head[span[1]:]
        head = head.rstrip()[:-1].rstrip()
        text = head + wiring_text(elements)
        if new:
            text += ("\n      NEW " if elements else "\n      + ROUTED ") + "\n      NEW ".join(new)
        replacements.append((statement.start, statement.end, text + " ;"))

    pieces = []
    position = 0
    for start, end, text in replacements:
        pieces += [design.text[position:start], text]
        position = end
    pieces.append(design.text[position:])
    write_text(args.out + ".unchecked", "".join(pieces))
    spliced = Design(args.out + ".unchecked", args.lef)
    untouched_shapes = compare_untouched(design, spliced, touched)
    if strip_touched(design, touched) != strip_touched(spliced, touched):
        raise RouteError("text outside the touched nets differs")
    os.replace(args.out + ".unchecked", args.out)
    print(f"eco_route: touched nets {len(touched)} grafted, held nets {len(design.nets.statements) - len(touched)}, "
          f"shapes compared {untouched_shapes}")
    print("eco_route: new wire um " + ", ".join(
        f"{layer} {length / 1000:.1f}" for layer, length in sorted(layer_use.items())))


def joined(branch_wiring, elements, vias):
    """A branch's elements less the metal that lies on its net's wire already, and the net's segments
    split where a branch via lands inside one, so that every joint lies at the ends of wires."""
    pieces = [("segment", layer, width, start, end) for layer, width, start, end in branch_wiring.segments]
    pieces += [("via", layer, via, x, y) for layer, via, x, y in branch_wiring.vias]
    pieces += [("rect", layer, box) for layer, box in branch_wiring.rects]
    owned = wiring_boxes(elements)

    def covered(layer, box):
        return any(name == layer and b[0] <= box[0] and b[1] <= box[1] and b[2] >= box[2] and b[3] >= box[3]
                   for name, b in owned)

    kept = []
    for piece in pieces:
        if piece[0] == "segment" and covered(piece[1], segment_box("", piece[2], piece[3], piece[4])):
            continue
        if piece[0] == "rect" and covered(piece[1], piece[2]):
            continue
        kept.append(piece)
    split = []
    for element in elements:
        if element[0] != "segment":
            split.append(element)
            continue
        _, layer, width, start, end = element
        cut = None
        for piece in kept:
            if piece[0] != "via":
                continue
            _, _, via, x, y = piece
            if layer not in {name for name, _ in vias[via]}:
                continue
            horizontal = start[1] == end[1]
            if horizontal and y == start[1] and min(start[0], end[0]) < x < max(start[0], end[0]):
                cut = (x, y)
            elif not horizontal and x == start[0] and min(start[1], end[1]) < y < max(start[1], end[1]):
                cut = (x, y)
            if cut:
                break
        if cut is None:
            split.append(element)
        else:
            middle = (cut[0], cut[1], width // 2)
            split.append(("segment", layer, width, start, middle))
            split.append(("segment", layer, width, middle, end))
    return kept, split


def branch_words(net):
    """The router's wiring of one net as separate paths, for a NEW list."""
    paths = []
    for words in net.wiring():
        path = []
        for word in words:
            if word == "NEW":
                paths.append(" ".join(path))
                path = []
            else:
                path.append(word)
        paths.append(" ".join(path))
    return [path for path in paths if path]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    modes = parser.add_subparsers(dest="mode", required=True)
    for name, helptext in (("hold", "write the scratch DEF with every untouched net held as special wiring"),
                           ("splice", "put the routed nets back into the patched DEF and check the rest"),
                           ("compare", "compare the shapes of every untouched net of two DEFs"),
                           ("branch", "metal-only: hold every wire, and route each new load as a branch"),
                           ("graft", "metal-only: put the branches into the patched DEF and check the rest")):
        mode = modes.add_parser(name, help=helptext)
        mode.add_argument("--def", dest="def_path", required=True, help="the patched DEF")
        mode.add_argument("--touched", required=True, help="the nets that the ECO changed, one a line")
        mode.add_argument("--lef", required=True, help="the technology LEF")
        if name in ("splice", "graft"):
            mode.add_argument("--routed", required=True, help="the scratch DEF after routing")
        if name in ("branch", "graft"):
            mode.add_argument("--left", required=True, help="pins that left their nets: instance, pin, net")
            mode.add_argument("--taps", required=True, help="branches: net, instance, pin, layer, x, y")
            mode.add_argument("--cell-lef", nargs="+", required=True, help="the cell LEFs, for pin shapes")
        if name == "graft":
            mode.add_argument("--markers", required=True, help="the router's marker report of the branches")
        if name in ("branch", "graft"):
            mode.add_argument("--vertical", nargs="+", default=["M1", "M3", "M5", "M7"])
        if name == "branch":
            mode.add_argument("--trims", required=True, help="stub elements removed, net by net")
        if name == "compare":
            mode.add_argument("--other", required=True, help="the DEF to compare with")
        if name != "compare":
            mode.add_argument("--out", required=True)
    args = parser.parse_args()

    # The parse makes millions of small objects and no cycles, and the
    # collector's passes over them took a quarter of the run
    gc.disable()
    started = time.time()
    try:
        {"hold": hold, "splice": splice, "compare": compare, "branch": branch, "graft": graft}[args.mode](args)
    except RouteError as error:
        print(f"eco_route: error: {error}", file=sys.stderr)
        sys.exit(1)
    print(f"eco_route: {args.mode} took {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
