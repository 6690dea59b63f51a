#!/usr/bin/env python3
"""Compare the project's drop solver with sign-off's on one level alone."""
import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("signoff_dir", help="sign-off's ir folder of the level, with NET.voltage.csv")
parser.add_argument("engine_stem", help="the project's run, with STEM.NET.voltage.csv")
parser.add_argument("--supply", type=float, default=0.63)
parser.add_argument("--macros", default="", help="comma-separated masters whose one node per instance is left out")
parser.add_argument("--instances", required=True, help="the level's power table, to tell a macro from a cell")
parser.add_argument("--scale-out", help="file that receives the factor for the combined analysis")
args = parser.parse_args()

macros = set(name for name in args.macros.split(",") if name)
masters = {}
with open(args.instances) as table:
    reader = csv.reader(table, delimiter="\t")
    if next(reader)[:2] != ["instance", "cell"]:
        sys.exit(f"drop engine: {args.instances} does not start with the power table's header")
    for row in reader:
        masters[row[0]] = row[1]


def drops(path, net):
    result = {}
    with open(path) as table:
        reader = csv.reader(table)
        if next(reader)[0] != "Instance":
            sys.exit(f"drop engine: {path} does not start with the voltage table's header")
        for row in reader:
            if len(row) != 6:
                sys.exit(f"drop engine: unread line in {path}: {row}")
            volts = float(row[5])
            result[row[0].replace("\\", "")] = (args.supply - volts if net == "VDD" else volts) * 1e3
    if not result:
        sys.exit(f"drop engine: no voltage in {path}")
    return result


factor = 1.0
for net in ("VDD", "VSS"):
    reference = drops(f"{args.signoff_dir}/{net}.voltage.csv", net)
    engine = drops(f"{args.engine_stem}.{net}.voltage.csv", net)
    if set(reference) != set(engine):
        sys.exit(f"drop engine: {net} tables of sign-off and the engine name different instances")
    cells = [name for name in reference if masters.get(name) not in macros]
    if not cells:
        sys.exit("drop engine: no cell to compare")
    worst_reference = max(cells, key=lambda name: reference[name])
    worst_engine = max(cells, key=lambda name: engine[name])
    largest = max(cells, key=lambda name: abs(engine[name] - reference[name]))
    ratio = reference[worst_reference] / engine[worst_engine]
    factor = max(factor, ratio)
    print(f"drop engine {args.level} {net}: cells, sign-off {reference[worst_reference]:.3f} mV at {worst_reference}, "
          f"engine {engine[worst_engine]:.3f} mV at {worst_engine} (sign-off / engine {ratio:.3f}); "
          f"largest difference {engine[largest] - reference[largest]:+.3f} mV at {largest}, over {len(cells)} cells")
    for name in sorted(name for name in reference if masters.get(name) in macros):
        print(f"drop engine {args.level} {net}: macro {name} ({masters[name]}), sign-off {reference[name]:.2f} mV, "
              f"engine {engine[name]:.2f} mV")

print(f"drop engine {args.level}: factor for the combined analysis {factor:.3f}")
if args.scale_out:
    with open(args.scale_out, "w") as out:
        out.write(f"{factor:.4f}\n")
