#!/usr/bin/env python3
"""SLVT share check: SLVT cells as a share of the standard cells in a DEF or Verilog netlist."""

import argparse
import collections
import pathlib
import re
import sys

CELL = re.compile(r"^\w+_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)
VERILOG_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def masters(path):
    text = path.read_text()
    if path.suffix == ".def":
        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            sys.exit(f"vt share: FAIL, no COMPONENTS section in {path}")
        found = [master for _, master in DEF_COMPONENT.findall(section.group(2))]
        if len(found) != int(section.group(1)):
            sys.exit(f"vt share: FAIL, {len(found)} components read of {section.group(1)} declared")
        return found
    return [master for master, _ in VERILOG_INSTANCE.findall(text) if master != "module"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=pathlib.Path, help="DEF or Verilog netlist")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share, percent")
    args = parser.parse_args()

    # Tap, fill and decap cells carry no logic and are not counted
    counts = collections.Counter()
    physical = 0
    other = collections.Counter()
    for master in masters(args.design):
        flavour = CELL.match(master)
        if not flavour:
            other[master] += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            counts[flavour.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"vt share: FAIL, no standard cells in {args.design}")

    share = 100.0 * counts["SL"] / total
    print(f"vt share: {args.design}: {total} standard cells, LVT {counts['L']}, SLVT {counts['SL']}, RVT {counts['R']}")
    print(f"vt share: left out {physical} tap, fill and decap cells and {sum(other.values())} others "
          f"({', '.join(sorted(other)) or 'none'})")
    print(f"vt share: SLVT {share:.2f}% (limit {args.limit:.2f}%)")
    if share > args.limit:
        print("vt share: FAIL")
        sys.exit(1)
    print("vt share: PASS")


if __name__ == "__main__":
    main()
