#!/usr/bin/env python3
"""Current of each bump, summed from sign-off's ir folder (NET.tcl and NET.current.csv).

usage: bump_currents.py IR_FOLDER [--pad 16]
"""
import argparse
import csv
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("ir_folder")
parser.add_argument("--pad", type=float, default=16.0)
args = parser.parse_args()

failed = False
for net in ("VDD", "VSS"):
    # Source boxes as sign-off laid them, in database units
    script = open(f"{args.ir_folder}/{net}.tcl").read()
    line = re.search(r"^set ::so::sources (.*)$", script, re.M)
    if not line:
        sys.exit(f"bump currents: no sources in {args.ir_folder}/{net}.tcl")
    boxes = [(layer, *map(int, numbers)) for layer, *numbers in
             re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line.group(1))]
    if not boxes:
        sys.exit(f"bump currents: {net} sources not read")

    # Boxes by 2 um bucket, for lookup
    buckets = defaultdict(list)
    for index, (layer, x0, y0, x1, y1) in enumerate(boxes):
        for bx in range(x0 // 2000, x1 // 2000 + 1):
            for by in range(y0 // 2000, y1 // 2000 + 1):
                buckets[layer, bx, by].append(index)

    def inside(layer, x, y):
        for index in buckets.get((layer, x // 2000, y // 2000), ()):
            _, x0, y0, x1, y1 = boxes[index]
            if x0 <= x <= x1 and y0 <= y <= y1:
                return index
        return None

    # Current through each resistor that leaves a source box
    per_box = defaultdict(float)
    with open(f"{args.ir_folder}/{net}.current.csv") as stream:
        rows = csv.reader(stream)
        header = next(rows)
        if len(header) != 7 or header[-1] != "Current":
            sys.exit(f"bump currents: unexpected header in {net}.current.csv: {header}")
        for row in rows:
            layer0, x0, y0, layer1, x1, y1, current = row
            first = inside(layer0, round(float(x0) * 1000), round(float(y0) * 1000))
            second = inside(layer1, round(float(x1) * 1000), round(float(y1) * 1000))
            if first is not None and second is None:
                per_box[first] += abs(float(current))
            elif second is not None and first is None:
                per_box[second] += abs(float(current))

    # Boxes of one pad: the same row, within a pad's width
    bumps = []
    for index, (layer, x0, y0, x1, y1) in sorted(enumerate(boxes), key=lambda item: (item[1][2], item[1][1])):
        x, y = (x0 + x1) / 2000, (y0 + y1) / 2000
        if bumps and abs(bumps[-1]["y"] - y) < 1e-3 and x - bumps[-1]["x0"] <= args.pad:
            bumps[-1]["x1"] = x
            bumps[-1]["current"] += per_box[index]
            bumps[-1]["points"] += 1
        else:
            bumps.append({"x0": x, "x1": x, "y": y, "current": per_box[index], "points": 1})
    total = sum(bump["current"] for bump in bumps)
    if total <= 0:
        print(f"bump currents: {net} carries no current")
        failed = True
    for bump in bumps:
        print(f"bump currents: {net} bump at ({(bump['x0'] + bump['x1']) / 2:.1f}, {bump['y']:.1f}) um, "
              f"{bump['points']} points, {bump['current'] * 1e3:.2f} mA")
    print(f"bump currents: {net} {len(bumps)} bumps, {total * 1e3:.1f} mA in all, "
          f"{min(b['current'] for b in bumps) * 1e3:.2f} to {max(b['current'] for b in bumps) * 1e3:.2f} mA a bump")
sys.exit(1 if failed else 0)
