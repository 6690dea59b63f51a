#!/usr/bin/env python3
"""Compares two SPEF files net by net: capacitance, resistance and Elmore delay to each pin."""

import argparse
import fnmatch
import heapq
import re
import statistics
import sys


def read_spef(path, patterns):
    """Returns {net: record} for the nets whose names match one of the patterns (all nets for '*')."""
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*D_NET") or line.startswith("*PORTS"):
                    section = None
                elif line.strip():
                    key, name = line.split(None, 1)
                    names[key] = name.strip().replace("\\", "")
                    continue
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                name = names.get(key, key.lstrip("*"))
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                    net = {"name": name, "key": key, "total": float(total), "ground": 0.0,
                           "coupling": 0.0, "resistors": [], "nodes": set(), "pins": [],
                           "node_cap": {}, "driver": None}
                    nets[name] = net
                else:
                    net = None
                continue
            if net is None:
                continue
            words = line.split()
            if not words:
                continue
            if words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
                continue
            if words[0] == "*END":
                net = None
                section = None
                continue
            if section == "*CONN" and words[0] in ("*I", "*P"):
                pin = words[1]
                net["pins"].append(pin)
                if words[2] in ("O", "B") and net["driver"] is None:
                    net["driver"] = pin
            elif section == "*CAP":
                value = float(words[-1])
                if len(words) == 3:
                    net["ground"] += value
                    net["node_cap"][words[1]] = net["node_cap"].get(words[1], 0.0) + value
                else:
                    net["coupling"] += value
                    own = words[1] if words[1].split(":")[0] == net["key"] or words[1] in net["pins"] else words[2]
                    net["node_cap"][own] = net["node_cap"].get(own, 0.0) + value
            elif section == "*RES":
                net["resistors"].append((words[1], words[2], float(words[3])))
                net["nodes"].update(words[1:3])
    for net in nets.values():
        net["names"] = names
    return nets


def pin_name(pin, names):
    if ":" in pin:
        key, term = pin.rsplit(":", 1)
        return names.get(key, key) + "/" + term
    return names.get(pin, pin)


def elmore(net):
    """Path resistance and Elmore delay (ps, from ohm and pF) from the driver to every pin.

    Couplings count as ground, as the timer does. A resistor loop is cut by the shortest path."""
    graph = {}
    for first, second, ohms in net["resistors"]:
        graph.setdefault(first, []).append((second, ohms))
        graph.setdefault(second, []).append((first, ohms))
    root = net["driver"]
    if root not in graph:
        return {}
    distance = {root: 0.0}
    parent = {root: None}
    queue = [(0.0, root)]
    while queue:
        ohms, node = heapq.heappop(queue)
        if ohms > distance[node]:
            continue
        for other, step in graph[node]:
            if ohms + step < distance.get(other, float("inf")):
                distance[other] = ohms + step
                parent[other] = node
                heapq.heappush(queue, (ohms + step, other))
    children = {}
    for node, up in parent.items():
        if up is not None:
            children.setdefault(up, []).append(node)
    order = sorted(parent, key=lambda node: distance[node])
    below = {node: net["node_cap"].get(node, 0.0) for node in order}
    for node in reversed(order):
        if parent[node] is not None:
            below[parent[node]] += below[node]
    delay = {root: 0.0}
    for node in order:
        if parent[node] is not None:
            step = distance[node] - distance[parent[node]]
            delay[node] = delay[parent[node]] + step * below[node]
    return {pin: (distance[pin], delay[pin]) for pin in net["pins"] if pin in delay}


def summary(net):
    return {"total": net["total"] * 1e3, "ground": net["ground"] * 1e3, "coupling": net["coupling"] * 1e3,
            "resistance": sum(ohms for _, _, ohms in net["resistors"]), "nodes": len(net["nodes"])}


def read_list(path):
    """Endpoint list of checks/hold_extraction.tcl: endpoint, slack (ps), capture tap, launch tap."""
    endpoints = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if len(words) != 4:
                sys.exit("hold_extraction: %s line %d cannot be read: %s" % (path, number, line.strip()))
            endpoints[words[0]] = (float(words[1]), words[2], words[3])
    return endpoints


def compare_lists(paths, watched):
    """Worst hold by capture tap, and the watched endpoints, for each endpoint list."""
    lists = [read_list(path) for path in paths]
    taps = sorted({tap for endpoints in lists for _, tap, _ in endpoints.values()})
    print("%-24s" % "capture tap" + "".join("%14s" % path.split("/")[-1][:13] for path in paths))
    for tap in taps:
        cells = []
        for endpoints in lists:
            slacks = [slack for slack, capture, _ in endpoints.values() if capture == tap]
            cells.append("%14s" % ("%.2f (%d)" % (min(slacks), len(slacks)) if slacks else "-"))
        print("%-24s" % tap + "".join(cells))
    for endpoint in watched:
        cells = ["%14s" % ("%.2f" % endpoints[endpoint][0] if endpoint in endpoints else "over margin") for endpoints in lists]
        print("%-24s" % endpoint[-24:] + "".join(cells))
    reference = lists[0]
    for path, endpoints in zip(paths[1:], lists[1:]):
        common = [name for name in reference if name in endpoints]
        if not common:
            sys.exit("hold_extraction: %s and %s share no endpoint" % (paths[0], path))
        shifts = sorted(endpoints[name][0] - reference[name][0] for name in common)
        print("%s against %s: %d endpoints in both, slack shift median %+.2f, 5%% %+.2f, 95%% %+.2f ps" % (
            path, paths[0], len(common), statistics.median(shifts), shifts[len(shifts) // 20],
            shifts[len(shifts) * 19 // 20]))


def write_net(source, net, target):
    """Writes one net of a SPEF file, with the header and the names it uses, to another file."""
    with open(source) as spef:
        lines = spef.read().split("\n")
    start = next(index for index, line in enumerate(lines) if line.startswith("*NAME_MAP"))
    names = {}
    index = start + 1
    while not lines[index].startswith(("*D_NET", "*PORTS")):
        if lines[index].strip():
            key, name = lines[index].split(None, 1)
            names[key] = name
        index += 1
    keys = [key for key, name in names.items() if name.replace("\\", "") == net]
    if len(keys) != 1:
        sys.exit("hold_extraction: net %s is not in %s" % (net, source))
    first = next(number for number in range(index, len(lines)) if lines[number].startswith("*D_NET %s " % keys[0]))
    last = next(number for number in range(first, len(lines)) if lines[number].startswith("*END"))
    block = lines[first:last + 1]
    used = set(re.findall(r"\*\d+", " ".join(block)))
    with open(target, "w") as out:
        out.write("\n".join(lines[:start]) + "\n*NAME_MAP\n")
        for key in sorted(used & set(names), key=lambda key: int(key[1:])):
            out.write("%s %s\n" % (key, names[key]))
        out.write("\n" + "\n".join(block) + "\n")


def main():
    if "--net-spef" in sys.argv[1:2]:
        parser = argparse.ArgumentParser(description=write_net.__doc__)
        parser.add_argument("--net-spef", nargs=3, required=True, metavar=("SOURCE", "NET", "TARGET"))
        write_net(*parser.parse_args().net_spef)
        return
    if "--lists" in sys.argv[1:2]:
        parser = argparse.ArgumentParser(description=compare_lists.__doc__)
        parser.add_argument("--lists", nargs="+", required=True, help="endpoint lists, the reference first")
        parser.add_argument("--watch", nargs="*", default=[], help="endpoints to show in every list")
        arguments = parser.parse_args()
        compare_lists(arguments.lists, arguments.watch)
        return
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="SPEF taken as the reference (sign-off's)")
    parser.add_argument("other", help="SPEF compared with it")
    parser.add_argument("--nets", nargs="+", default=["clock_trunk", "clock_tap_*_out"],
                        help="net name patterns to list")
    parser.add_argument("--pins", action="store_true", help="also list path resistance and Elmore delay to each pin")
    parser.add_argument("--all", action="store_true", help="also compare the total capacitance of every net")
    arguments = parser.parse_args()

    patterns = ["*"] if arguments.all else arguments.nets
    reference = read_spef(arguments.reference, patterns)
    other = read_spef(arguments.other, patterns)
    listed = sorted(name for name in reference
                    if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.nets))
    if not listed:
        sys.exit("hold_extraction: no net of %s in %s" % (arguments.nets, arguments.reference))

    print("%-28s %8s %8s %8s %8s %8s %8s %9s %9s %6s %6s" % (
        "net", "C ref", "C other", "Cg ref", "Cg oth", "Cc ref", "Cc oth", "R ref", "R other", "n ref", "n oth"))
    for name in listed:
        if name not in other:
            sys.exit("hold_extraction: net %s is missing from %s" % (name, arguments.other))
        first = summary(reference[name])
        second = summary(other[name])
        print("%-28s %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f %9.1f %9.1f %6d %6d" % (
            name, first["total"], second["total"], first["ground"], second["ground"],
            first["coupling"], second["coupling"], first["resistance"], second["resistance"],
            first["nodes"], second["nodes"]))
        if arguments.pins:
            first_pins = elmore(reference[name])
            second_pins = elmore(other[name])
            names = reference[name]["names"]
            other_names = other[name]["names"]
            by_name = {pin_name(pin, other_names): value for pin, value in second_pins.items()}
            for pin, (ohms, delay) in sorted(first_pins.items(), key=lambda item: item[1][0]):
                label = pin_name(pin, names)
                if label not in by_name:
                    sys.exit("hold_extraction: pin %s of %s is missing from %s" % (label, name, arguments.other))
                other_ohms, other_delay = by_name[label]
                print("  %-30s R %7.1f %7.1f ohm  Elmore %6.2f %6.2f ps" % (label, ohms, other_ohms, delay, other_delay))

    if arguments.all:
        missing = sorted(set(reference) - set(other))
        extra = sorted(set(other) - set(reference))
        ratios = []
        total_reference = 0.0
        total_other = 0.0
        for name in set(reference) & set(other):
            total_reference += reference[name]["total"]
            total_other += other[name]["total"]
            if reference[name]["total"] > 0:
                ratios.append(other[name]["total"] / reference[name]["total"])
        ratios.sort()
        print("nets: %d in both, %d only in the reference, %d only in the other" % (
            len(ratios), len(missing), len(extra)))
        print("total capacitance: reference %.1f pF, other %.1f pF (%.2f%%)" % (
            total_reference, total_other, 100.0 * (total_other / total_reference - 1)))
        print("other / reference per net: median %.4f, 5%% %.4f, 95%% %.4f" % (
            statistics.median(ratios), ratios[len(ratios) // 20], ratios[len(ratios) * 19 // 20]))
        for label, names in (("only in the reference", missing), ("only in the other", extra)):
            if names:
                print("%s: %s" % (label, " ".join(names[:10]) + (" ..." if len(names) > 10 else "")))


if __name__ == "__main__":
    main()
