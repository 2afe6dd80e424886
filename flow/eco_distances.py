#!/usr/bin/env python3
"""Distances from where the parity way log lands to the nearest free spare of each master, from a routed DEF."""

import argparse
import re
import statistics
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M):
        components[name.replace("\\", "")] = (master, int(x), int(y))
    nets = {}
    pins = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for statement in re.finditer(r"^\s*- (\S+)((?:\s*\( \S+ \S+ \))*)", section, re.M):
        name = statement.group(1)
        members = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement.group(2))]
        nets[name] = members
        for member in members:
            pins[member] = name
    return units, components, nets, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the cell sizes")
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        for master, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
            sizes[master] = (float(width), float(height))
    units, components, nets, pins = read_def(args.def_path)

    def centre(name):
        master, x, y = components[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return x / units + width / 2, y / units + height / 2

    def register(rtl):
        found = [name for name in components if name.split("$")[0] == rtl]
        if len(found) != 1:
            sys.exit(f"eco_distances: {len(found)} cells for {rtl}")
        return found[0]

    def driver(net):
        found = [inst for inst, pin in nets[net] if pin in OUTPUT_PINS and inst != "PIN"]
        if len(found) != 1:
            sys.exit(f"eco_distances: net {net} has {len(found)} drivers")
        return found[0]

    # Places: the S3 flops, the ev_parity cone, the register block
    places = {}
    for kind in ("hold_q", "hit_q"):
        for bit in range(4):
            places[f"u_resolve.{kind}[{bit}]"] = centre(register(f"u_resolve.{kind}[{bit}]"))
    event = register("u_csr.event_q[7]")
    ev_parity = pins[(event, "D")]
    ev_driver = driver(ev_parity)
    places[f"ev_parity driver ({components[ev_driver][0]})"] = centre(ev_driver)
    lookup = pins[(ev_driver, "A")]
    lookup_driver = driver(lookup)
    places[f"lookup decode ({lookup}, {components[lookup_driver][0]})"] = centre(lookup_driver)
    block = [centre(name) for name in components if name.startswith("u_csr.")]
    places[f"u_csr register block, mean of {len(block)} cells"] = (statistics.mean(p[0] for p in block),
                                                                    statistics.mean(p[1] for p in block))
    for bit in range(4):
        places[f"u_csr.read_data_q[{bit}]"] = centre(register(f"u_csr.read_data_q[{bit}]"))

    # Free spares: gates with no output connected, flops with D still tied low
    spares = {}
    for name, (master, x, y) in components.items():
        if not name.startswith("spare_g") or name.endswith("_tielo"):
            continue
        if master.startswith("SDFH"):
            free = pins.get((name, "D"), "").endswith("_tielo_net")
        else:
            free = not [pin for pin in OUTPUT_PINS if (name, pin) in pins]
        if free:
            spares.setdefault(master, []).append(name)
    groups = {}
    for master, names in spares.items():
        for name in names:
            groups.setdefault(name.split("_")[1], []).append(centre(name))
    group_centres = {group: (statistics.mean(p[0] for p in points), statistics.mean(p[1] for p in points))
                     for group, points in groups.items()}

    print(f"# {args.def_path}, Manhattan between cell centres, um")
    print(f"# {sum(len(names) for names in spares.values())} free spares in {len(groups)} groups")
    masters = sorted(spares)
    for place, (x, y) in places.items():
        print(f"\n{place} at ({x:.1f}, {y:.1f})")
        near = sorted(group_centres, key=lambda g: abs(group_centres[g][0] - x) + abs(group_centres[g][1] - y))[:3]
        print("  nearest groups: " + ", ".join(
            f"{g} {abs(group_centres[g][0] - x) + abs(group_centres[g][1] - y):.1f}" for g in near))
        for master in masters:
            best = min(spares[master], key=lambda n: abs(centre(n)[0] - x) + abs(centre(n)[1] - y))
            bx, by = centre(best)
            print(f"  {master:22s} {best:24s} {abs(bx - x) + abs(by - y):6.1f}")
    print("\ngroup centres")
    for group in sorted(group_centres):
        print(f"  {group} ({group_centres[group][0]:.1f}, {group_centres[group][1]:.1f})")


if __name__ == "__main__":
    main()
