#!/usr/bin/env python3
"""Areas of one level's netlist in um2, by the LEF sizes of its masters: logic cells (plain flops at their scan
twin's size with --scan-size), taps, fill and decap cells, SRAMs, and the instances of masters without a size."""

import argparse
import collections
import pathlib
import re
import sys

PLAIN_FLOP = "DFFHQNx1_ASAP7_75t_L"
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def sizes(lefs):
    found = {}
    for lef in lefs:
        name = None
        for line in open(lef):
            macro = re.match(r"\s*MACRO\s+(\S+)", line)
            if macro:
                name = macro.group(1)
            size = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if size and name:
                found[name] = float(size.group(1)) * float(size.group(2))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("lefs", nargs="+", type=pathlib.Path)
    parser.add_argument("--scan-size", action="store_true")
    args = parser.parse_args()
    for path in [args.netlist, *args.lefs]:
        if not path.is_file():
            sys.exit(f"contents: no file {path}")

    size = sizes(args.lefs)
    areas = collections.Counter()
    boxes = collections.Counter()
    for master, _ in INSTANCE.findall(args.netlist.read_text()):
        if master in KEYWORDS:
            continue
        if master not in size:
            boxes[master] += 1
            continue
        if args.scan_size and master == PLAIN_FLOP:
            master = SCAN_FLOP
        if master.startswith("fakeram"):
            areas["macros"] += size[master]
        elif master.startswith("TAPCELL"):
            areas["taps"] += size[master]
        elif master.startswith(("FILLER", "DECAP")):
            areas["fill"] += size[master]
        else:
            areas["logic"] += size[master]
    print(" ".join(f"{kind} {areas[kind]:.1f}" for kind in ("logic", "taps", "fill", "macros"))
          + "".join(f" box {master} {count}" for master, count in sorted(boxes.items())))


if __name__ == "__main__":
    main()
