#!/usr/bin/env python3
"""SLVT share of the standard cells in a DEF, in total and by unit."""

import argparse
import collections
import pathlib
import re
import sys

CELL = re.compile(r"^\w+_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# Groups named by the flow, in the order they are tried
FLOW_GROUPS = [
    ("clock tree", re.compile(r"^(clkbuf_|clock_)")),
    ("hold cells", re.compile(r"^hold(\d+$|_eco_|_macro_)")),
    ("scan", re.compile(r"^scan_(en_buffer|lockup)_")),
    ("port buffers", re.compile(r"^(input\d+|output\d+|port_)")),
]
LANE = re.compile(r"^lanes\[\d+\]\.(u_lane\.\w+|\w+)")
MODULE = re.compile(r"^(u_\w+)\.")

# Pins and nets that cross units without belonging to them
CROSSING_PINS = {"SI", "SE", "CLK", "GCLK"}
LARGEST_NET = 64


def unit_of(name):
    """Unit of an instance by its name, or None for a cell that synthesis or repair named."""
    for group, pattern in FLOW_GROUPS:
        if pattern.match(name):
            return group
    lane = LANE.match(name)
    if lane:
        return "lanes[*]." + lane.group(1)
    module = MODULE.match(name)
    if module:
        return module.group(1)
    return None


def read_def(path):
    """Masters by instance, and the signal nets as lists of instances."""
    masters = {}
    nets = []
    declared = None
    section = None
    net = None
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                header = re.match(r"^(COMPONENTS|NETS)\s+(\d+)\s*;", stripped)
                if header:
                    section = header.group(1)
                    if section == "COMPONENTS":
                        declared = int(header.group(2))
                continue
            if stripped.startswith("END " + section):
                section = None
                net = None
                continue
            if section == "COMPONENTS":
                component = COMPONENT.match(line)
                if component:
                    masters[component.group(1).replace("\\", "")] = component.group(2)
                continue

            # Connections stand between the net's name and its first '+' or ';'
            if stripped.startswith("- "):
                net = []
                nets.append(net)
                stripped = stripped[2:].split(None, 1)[1] if len(stripped.split()) > 2 else ""
            if net is None:
                continue
            end = min([index for index in (stripped.find("+"), stripped.find(";")) if index >= 0], default=-1)
            part = stripped if end < 0 else stripped[:end]
            for instance, pin in CONNECTION.findall(part):
                if instance != "PIN" and pin not in CROSSING_PINS:
                    net.append(instance.replace("\\", ""))
            if end >= 0:
                net = None
    if declared is None:
        sys.exit(f"vt share: FAIL, no COMPONENTS section in {path}")
    if len(masters) != declared:
        sys.exit(f"vt share: FAIL, {len(masters)} components read of {declared} declared")
    if not nets:
        sys.exit(f"vt share: FAIL, no NETS section in {path}")
    return masters, nets


def assign_units(cells, macros, nets):
    """Units by name, then each unnamed cell takes the unit of its nearest named neighbours."""
    units = {}
    for name in list(cells) + list(macros):
        unit = unit_of(name)
        if unit:
            units[name] = unit

    # Macros take part in the nets, so that a cell that only drives a macro pin
    # finds the macro's unit.
    neighbours = collections.defaultdict(list)
    for net in nets:
        members = [name for name in net if name in cells or name in macros]
        if len(members) < 2 or len(members) > LARGEST_NET:
            continue
        for name in members:
            neighbours[name].extend(other for other in members if other != name)

    # Cells spread the unit that they reach, and only module units seed it.
    # Clock, hold, scan and port cells pass it on but are counted in their
    # own groups, since they sit between units.
    reach = {name: unit for name, unit in units.items() if unit.startswith(("lanes", "u_"))}
    frontier = [name for name in cells if name not in reach
                and any(other in reach for other in neighbours[name])]
    while frontier:
        chosen = {}
        for name in frontier:
            votes = collections.Counter(reach[other] for other in neighbours[name] if other in reach)
            if votes:
                chosen[name] = min(votes, key=lambda unit: (-votes[unit], unit))
        reach.update(chosen)
        frontier = sorted({other for name in chosen for other in neighbours[name]
                           if other in cells and other not in reach})
    by_connection = 0
    for name in cells:
        if name not in units and name in reach:
            units[name] = reach[name]
            by_connection += 1
    return units, by_connection


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=pathlib.Path, help="placed or routed DEF")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share, percent")
    args = parser.parse_args()
    if args.design.suffix != ".def":
        sys.exit(f"vt share: FAIL, {args.design} is no DEF")

    # Tap, fill and decap cells carry no logic and are not counted
    masters, nets = read_def(args.design)
    cells = {}
    macros = set()
    physical = 0
    other = collections.Counter()
    for name, master in masters.items():
        flavour = CELL.match(master)
        if not flavour:
            other[master] += 1
            macros.add(name)
        elif PHYSICAL.match(master):
            physical += 1
        else:
            cells[name] = flavour.group(1)
    if not cells:
        sys.exit(f"vt share: FAIL, no standard cells in {args.design}")

    counts = collections.Counter(cells.values())
    total = len(cells)
    share = 100.0 * counts["SL"] / total
    print(f"vt share: {args.design}: {total} standard cells, LVT {counts['L']}, SLVT {counts['SL']}, RVT {counts['R']}")
    print(f"vt share: left out {physical} tap, fill and decap cells and {sum(other.values())} others "
          f"({', '.join(sorted(other)) or 'none'})")

    # Share by unit
    units, by_connection = assign_units(cells, macros, nets)
    unit_cells = collections.Counter()
    unit_slvt = collections.Counter()
    for name, flavour in cells.items():
        unit = units.get(name, "unassigned")
        unit_cells[unit] += 1
        if flavour == "SL":
            unit_slvt[unit] += 1
    print(f"vt share: units from {total - by_connection - unit_cells['unassigned']} instance names, "
          f"{by_connection} cells by their nets, {unit_cells['unassigned']} unassigned")
    print(f"vt share: {'unit':34s} {'cells':>7s} {'SLVT':>6s} {'share':>7s}")
    over = []
    for unit in sorted(unit_cells, key=lambda unit: (-unit_cells[unit], unit)):
        unit_share = 100.0 * unit_slvt[unit] / unit_cells[unit]
        print(f"vt share: {unit:34s} {unit_cells[unit]:7d} {unit_slvt[unit]:6d} {unit_share:6.2f}%")
        if unit_share > args.limit:
            over.append(unit)
    if over:
        print(f"vt share: over {args.limit:.2f}% within their unit: {', '.join(over)}")

    # The statement of work limits the block's share; units only show where the SLVT cells are.
    print(f"vt share: SLVT {share:.2f}% (limit {args.limit:.2f}%)")
    if share > args.limit:
        print("vt share: FAIL")
        sys.exit(1)
    print("vt share: PASS")


if __name__ == "__main__":
    main()
