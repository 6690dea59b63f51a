#!/usr/bin/env python3
"""Bad copy of a netlist for the equivalence check: one pin's nets traded between two instances, or the bits of one
instance's bus pin in reverse order."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "checks"))
from netlist_mutant import pin_pattern  # noqa: E402

INSTANCE = re.compile(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", re.M)


def one_instance(text, pattern):
    names = [name for name in INSTANCE.findall(text) if re.search(pattern, name)]
    if len(names) != 1:
        sys.exit(f"trade pins: {len(names)} instances match {pattern}")
    return names[0]


def connection(text, instance, pin):
    matches = list(pin_pattern(instance, pin).finditer(text))
    if len(matches) != 1:
        sys.exit(f"trade pins: {len(matches)} {pin} pins found on {instance}")
    return matches[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--trade", nargs=3, metavar=("PIN", "PATTERN", "PATTERN"),
                        help="exchange the nets on PIN of the two instances that the patterns name")
    action.add_argument("--reverse", nargs=2, metavar=("PATTERN", "PIN"),
                        help="reverse the bits on the bus pin PIN of the instance that the pattern names")
    args = parser.parse_args()
    text = args.netlist.read_text()

    if args.trade:
        pin, *patterns = args.trade
        names = [one_instance(text, pattern) for pattern in patterns]
        nets = [connection(text, name, pin).group(2) for name in names]
        for name, net in zip(names, reversed(nets)):
            text = pin_pattern(name, pin).sub(lambda match: match.group(1) + net + match.group(3), text, count=1)
        done = f"{pin} of {names[0]} and {names[1]} traded"
    else:
        pattern, pin = args.reverse
        name = one_instance(text, pattern)
        # a bus pin's connection holds braces, which pin_pattern leaves out
        bus = re.compile(r"(\s" + re.escape(name) + r"\s*\([^;]*?\." + pin + r"\(\s*\{)([^}]*)(\})", re.S)
        matches = list(bus.finditer(text))
        if len(matches) != 1:
            sys.exit(f"trade pins: {len(matches)} bus pins {pin} on {name}")
        bits = [bit.strip() for bit in matches[0].group(2).split(",")]
        if len(bits) < 2 or bits == bits[::-1]:
            sys.exit(f"trade pins: {pin} of {name} reads the same reversed")
        text = bus.sub(lambda match: match.group(1) + ", ".join(reversed(bits)) + match.group(3), text, count=1)
        done = f"the {len(bits)} bits of {pin} on {name} reversed"
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"trade pins: {args.output}: {done}")


if __name__ == "__main__":
    main()
