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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    modes = parser.add_subparsers(dest="mode", required=True)
    for name, helptext in (("hold", "write the scratch DEF with every untouched net held as special wiring"),
                           ("splice", "put the routed nets back into the patched DEF and check the rest"),
                           ("compare", "compare the shapes of every untouched net of two DEFs")):
        mode = modes.add_parser(name, help=helptext)
        mode.add_argument("--def", dest="def_path", required=True, help="the patched DEF")
        mode.add_argument("--touched", required=True, help="the nets that the ECO changed, one a line")
        mode.add_argument("--lef", required=True, help="the technology LEF")
        if name == "splice":
            mode.add_argument("--routed", required=True, help="the scratch DEF after routing")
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
        {"hold": hold, "splice": splice, "compare": compare}[args.mode](args)
    except RouteError as error:
        print(f"eco_route: error: {error}", file=sys.stderr)
        sys.exit(1)
    print(f"eco_route: {args.mode} took {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
