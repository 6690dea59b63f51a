#!/usr/bin/env python3
"""Copy of a flat netlist in which spare flops take the names of the RTL registers that they hold."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("registers", type=pathlib.Path, help="lines of: spare instance, RTL register instance")
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()
    text = args.netlist.read_text()

    pairs = [line.split() for line in args.registers.read_text().splitlines() if line.strip()]
    if not pairs:
        sys.exit("registers: the map is empty")
    for pair in pairs:
        if len(pair) != 2:
            sys.exit(f"registers: cannot read map line {' '.join(pair)}")
        spare, register = pair
        if re.search(r"^\s*\S+\s+\\" + re.escape(register) + r"\s", text, re.M):
            sys.exit(f"registers: {register} is already in the netlist")
        declaration = re.compile(r"^(\s*\S+)\s+" + re.escape(spare) + r"\s*\(", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)} \\{register} (", text)
        if count != 1:
            sys.exit(f"registers: {spare} is declared {count} times, not once")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"registers: {args.output} with {len(pairs)} spare flops renamed")


if __name__ == "__main__":
    main()
