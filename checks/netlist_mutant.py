#!/usr/bin/env python3
"""Bad copy of a netlist for the scan check: one scan input cut, or the scan inputs of two flops swapped."""

import argparse
import pathlib
import re
import sys


def pin_pattern(instance, pin):
    return re.compile(r"(\s" + re.escape(instance) + r"\s*\([^;]*?\." + pin + r"\()([^()]*)(\))", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--cut", metavar="INSTANCE", help="leave the SI pin of INSTANCE open")
    action.add_argument("--swap", nargs=2, metavar="INSTANCE", help="exchange the SI nets of two flops")
    args = parser.parse_args()
    text = args.netlist.read_text()

    names = [args.cut] if args.cut else args.swap
    nets = []
    for name in names:
        matches = list(pin_pattern(name, "SI").finditer(text))
        if len(matches) != 1:
            sys.exit(f"netlist mutant: {len(matches)} SI pins found on {name}")
        nets.append(matches[0].group(2))

    if args.cut:
        text = pin_pattern(args.cut, "SI").sub(r"\1\3", text, count=1)
    else:
        for name, net in zip(names, reversed(nets)):
            text = pin_pattern(name, "SI").sub(lambda match: match.group(1) + net + match.group(3), text, count=1)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"netlist mutant: {args.output}: SI of {' and '.join(names)} {'cut' if args.cut else 'swapped'}")


if __name__ == "__main__":
    main()
