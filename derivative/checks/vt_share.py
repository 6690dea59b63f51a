#!/usr/bin/env python3
"""SLVT share of the derivative: the top's netlist and its tile instances counted together."""

import argparse
import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "checks"))
from vt_share import CELL, PHYSICAL  # noqa: E402

from netlist import NetlistError, read_modules  # noqa: E402

TOP = "antshrike_bc8"


def flavours(module, modules):
    """Threshold flavours of a module's own cells, with the kit's physical cells and the macros apart."""
    counts = collections.Counter()
    for cell, _, _ in module.instances:
        if cell in modules:
            continue
        flavour = CELL.match(cell)
        if not flavour:
            counts["other"] += 1
        elif PHYSICAL.match(cell):
            counts["physical"] += 1
        else:
            counts[flavour.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", type=pathlib.Path, required=True)
    parser.add_argument("--tile", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share, percent")
    args = parser.parse_args()

    try:
        modules = read_modules([args.top, *args.tile])
    except (NetlistError, OSError) as error:
        sys.exit(f"vt share: FAIL, {error}")
    if TOP not in modules:
        sys.exit(f"vt share: FAIL, no module {TOP}")
    top = modules[TOP]

    # The top's own cells, then each tile instance with its module's cells
    levels = [("top", top.name, flavours(top, modules))]
    tiles = [(instance, cell) for cell, instance, _ in top.instances if cell in modules]
    for instance, cell in tiles:
        levels.append((instance.lstrip("\\"), cell, flavours(modules[cell], modules)))
    if len(tiles) != 4:
        print(f"vt share: {len(tiles)} tile instances, four expected")
    total = collections.Counter()
    print(f"vt share: {'level':18s} {'module':16s} {'cells':>7s} {'LVT':>7s} {'SLVT':>6s} {'RVT':>4s} {'share':>7s}")
    for name, module, counts in levels:
        cells = counts["L"] + counts["SL"] + counts["R"]
        share = 100.0 * counts["SL"] / cells if cells else 0.0
        print(f"vt share: {name:18s} {module:16s} {cells:7d} {counts['L']:7d} {counts['SL']:6d} {counts['R']:4d} {share:6.2f}%")
        total.update(counts)
    cells = total["L"] + total["SL"] + total["R"]
    if cells == 0:
        sys.exit("vt share: FAIL, no standard cells")
    print(f"vt share: left out {total['physical']} tap, fill and decap cells and {total['other']} macros")
    share = 100.0 * total["SL"] / cells
    print(f"vt share: both levels: {cells} standard cells, LVT {total['L']}, SLVT {total['SL']}, RVT {total['R']}")
    print(f"vt share: SLVT {share:.2f}% (limit {args.limit:.2f}%)")
    if len(tiles) != 4 or share > args.limit:
        print("vt share: FAIL")
        sys.exit(1)
    print("vt share: PASS")


if __name__ == "__main__":
    main()
