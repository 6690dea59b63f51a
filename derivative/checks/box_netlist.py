#!/usr/bin/env python3
"""Copy of a top netlist for the equivalence checker with one input pin of every instance of a module tied low.

The layout threads the scan chains through the top's flops before tile 0, so
tile 0's scan_in pins see those flops in the layout and the scan_in ports in
synthesis. With the tile a black box its pins are compared, so both copies
tie the pin low, as scan is held off in the proof.
"""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--module", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--instances", type=int, required=True, help="instances of the module expected")
    args = parser.parse_args()
    text = args.netlist.read_text()

    instance = re.compile(r"^\s*" + re.escape(args.module) + r"\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
    connection = re.compile(r"(\." + re.escape(args.pin) + r"\s*\()(\{[^}]*\}|[^()]*?)(\))")
    found = 0

    def tie(match):
        nonlocal found
        body = match.group(2)
        pins = connection.findall(body)
        if len(pins) != 1:
            sys.exit(f"box netlist: {len(pins)} {args.pin} pins on {match.group(1)}")
        expression = pins[0][1].strip()
        if not expression.startswith("{"):
            sys.exit(f"box netlist: {args.pin} of {match.group(1)} is no concatenation of bits")
        width = len(expression[1:-1].split(","))
        found += 1
        return match.group(0).replace(pins[0][0] + pins[0][1] + pins[0][2], f"{pins[0][0]}{width}'b{'0' * width}{pins[0][2]}", 1)

    text = instance.sub(tie, text)
    if found != args.instances:
        sys.exit(f"box netlist: {found} instances of {args.module}, {args.instances} expected")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"box netlist: {args.output}: {args.pin} of {found} {args.module} instances tied low")


if __name__ == "__main__":
    main()
