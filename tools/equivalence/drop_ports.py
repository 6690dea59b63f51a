#!/usr/bin/env python3
"""Copy of a flat netlist in which the named output ports become internal wires."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()
    text = args.netlist.read_text()

    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit("drop ports: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"drop ports: no port {port}")
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        if len(declaration.findall(text)) != 1:
            sys.exit(f"drop ports: no single output declaration of {port}")
        text = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text)
        names.remove(port)
    kept = ",\n    ".join(names)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"drop ports: {args.output} without {', '.join(args.port)}")


if __name__ == "__main__":
    main()
