#!/usr/bin/env python3
"""Bad copies of the derivative's netlists for the scan check: a chain cut in one tile copy, two top flops of
different chains trading their scan inputs, or a lockup latch left out of its chain."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "checks"))
from netlist_mutant import pin_pattern  # noqa: E402
from scan_shift import is_scan_flop, trace_chain  # noqa: E402

from netlist import FlatNetlist  # noqa: E402

TILE_MODULE = "bc_lane_pair"


def chain_flops(netlist, chain, prefix):
    elements, _, _, fault = trace_chain(netlist, chain)
    if fault:
        sys.exit(f"scan mutant: chain {chain} of the good netlist breaks ({fault})")
    return [name for name in elements
            if is_scan_flop(netlist.cells[name][0]) and (name.startswith(prefix) if prefix else "/" not in name)]


def set_scan_input(text, instance, net):
    matches = list(pin_pattern(instance, "SI").finditer(text))
    if len(matches) != 1:
        sys.exit(f"scan mutant: {len(matches)} SI pins found on {instance}")
    return pin_pattern(instance, "SI").sub(lambda match: match.group(1) + net + match.group(3), text, count=1)


def scan_input(text, instance):
    matches = list(pin_pattern(instance, "SI").finditer(text))
    if len(matches) != 1:
        sys.exit(f"scan mutant: {len(matches)} SI pins found on {instance}")
    return matches[0].group(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", type=pathlib.Path, required=True)
    parser.add_argument("--tile", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder of the bad copies")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--cut", nargs=2, type=int, metavar=("TILE", "CHAIN"),
                        help="leave open the SI pin of the middle flop of CHAIN in tile TILE alone")
    action.add_argument("--swap", nargs=2, type=int, metavar=("CHAIN", "CHAIN"),
                        help="trade the SI nets of a top flop a third into one chain and one two thirds into the other")
    action.add_argument("--bypass", type=int, metavar="CHAIN",
                        help="take the first lockup latch out, joining its data net straight to the flop after it")
    args = parser.parse_args()

    netlist = FlatNetlist([args.top, args.tile], "antshrike_bc8")
    top_text = args.top.read_text()
    tile_text = args.tile.read_text()
    args.out.mkdir(parents=True, exist_ok=True)

    if args.cut:
        tile, chain = args.cut
        prefix = f"\\tiles[{tile}].u_tile/"
        flops = chain_flops(netlist, chain, prefix)
        if not flops:
            sys.exit(f"scan mutant: chain {chain} has no flop in tile {tile}")
        victim = flops[len(flops) // 2][len(prefix):]

        # The tile copy becomes a module of its own, which only that tile instantiates.
        header = re.compile(rf"^module {TILE_MODULE} \(", re.M)
        if len(header.findall(tile_text)) != 1:
            sys.exit(f"scan mutant: no single module {TILE_MODULE} in {args.tile}")
        copy = header.sub(f"module {TILE_MODULE}_cut (", tile_text)
        copy = pin_pattern(victim, "SI").sub(r"\1\3", copy, count=1)
        instance = re.compile(rf"^(\s*){TILE_MODULE}(\s+\\tiles\[{tile}\]\.u_tile\s)", re.M)
        if len(instance.findall(top_text)) != 1:
            sys.exit(f"scan mutant: no single instance of tile {tile} in {args.top}")
        top_text = instance.sub(rf"\1{TILE_MODULE}_cut\2", top_text)
        (args.out / "tile_cut.v").write_text(copy)
        print(f"scan mutant: SI of {victim} cut in tile {tile} alone, flop {len(flops) // 2} of chain {chain} there")
    elif args.bypass is not None:
        elements, _, _, fault = trace_chain(netlist, args.bypass)
        latches = [index for index, name in enumerate(elements) if name.startswith("scan_lockup")]
        if fault or not latches or latches[0] + 1 >= len(elements) or "/" in elements[latches[0] + 1]:
            sys.exit(f"scan mutant: chain {args.bypass} has no lockup latch before a top flop")
        latch, after = elements[latches[0]], elements[latches[0] + 1]
        data = re.search(r"\s" + re.escape(latch) + r"\s*\([^;]*?\.D\(([^()]*)\)", top_text, re.S)
        if not data:
            sys.exit(f"scan mutant: no D pin on {latch}")
        top_text = set_scan_input(top_text, after, data.group(1))
        top_text = pin_pattern(latch, "D").sub(r"\1\3", top_text, count=1)
        print(f"scan mutant: {latch} of chain {args.bypass} left out, {after} takes its data input")
    else:
        first, second = args.swap
        names = []
        for chain, share in ((first, 1), (second, 2)):
            flops = chain_flops(netlist, chain, "")
            if len(flops) < 3:
                sys.exit(f"scan mutant: chain {chain} has {len(flops)} top flops")
            names.append(flops[share * len(flops) // 3])
        nets = [scan_input(top_text, name) for name in names]
        for name, net in zip(names, reversed(nets)):
            top_text = set_scan_input(top_text, name, net)
        print(f"scan mutant: SI of {names[0]} (chain {first}) and {names[1]} (chain {second}) traded")

    (args.out / "top.v").write_text(top_text)
    (args.out / "tile.v").write_text(tile_text)


if __name__ == "__main__":
    main()
