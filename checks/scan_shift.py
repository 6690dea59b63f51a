#!/usr/bin/env python3
"""Scan shift check: traces every chain in the netlist and shifts a pattern through it in simulation."""

import argparse
import pathlib
import random
import re
import shlex
import subprocess
import sys

CHAINS = 16
MARGIN = 256
STATEMENT = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_latch(cell):
    return cell.startswith(("DLL", "DHL"))


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


class Netlist:
    def __init__(self, path):
        text = path.read_text()
        self.cells = {}
        self.sinks = {}
        self.alias = {}
        for left, right in ASSIGN.findall(text):
            self.alias[right.strip()] = left.strip()
        for cell, name, body in STATEMENT.findall(text):
            if cell in KEYWORDS:
                continue
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(body) if net}
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                self.sinks.setdefault(self.net(net), []).append((name, pin))

    def net(self, name):
        return self.alias.get(name, name)

    def scan_flops(self):
        return [name for name, (cell, _) in self.cells.items() if is_scan_flop(cell)]


def next_elements(netlist, net, port):
    """Scan inputs reached from a net through buffers and inverters, with their inversion."""
    found = []
    reaches_port = False
    frontier = [(netlist.net(net), 0)]
    seen = set()
    while frontier:
        net, inverted = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == port:
            reaches_port = True
        for name, pin in netlist.sinks.get(net, []):
            cell, pins = netlist.cells[name]
            if is_scan_flop(cell) and pin == "SI":
                found.append((name, inverted))
            elif is_latch(cell) and pin == "D" and name.startswith("scan_lockup"):
                found.append((name, inverted))
            elif (is_buffer(cell) or is_inverter(cell)) and pin == "A" and "Y" in pins:
                frontier.append((netlist.net(pins["Y"]), inverted ^ is_inverter(cell)))
    return found, reaches_port


def trace_chain(netlist, chain):
    """Elements of one chain, its flop count and inversion, or the reason it breaks."""
    port = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    elements = []
    flops = 0
    inverted = 0
    while True:
        found, reaches_port = next_elements(netlist, net, port)
        if reaches_port and not found:
            return elements, flops, inverted, None
        if len(found) != 1:
            where = elements[-1] if elements else f"scan_in[{chain}]"
            return elements, flops, inverted, f"{len(found)} scan inputs after {where}"
        name, path_inversion = found[0]
        if name in elements:
            return elements, flops, inverted, f"loop at {name}"
        elements.append(name)
        inverted ^= path_inversion
        cell, pins = netlist.cells[name]
        if is_scan_flop(cell):
            flops += 1
            inverted ^= 1
            net = pins.get("QN")
        else:
            net = pins.get("Q")
        if net is None:
            return elements, flops, inverted, f"no output net on {name}"


def measured_shift(samples, pattern, chain, cycles):
    """Delay and inversion that reproduce the pattern at the chain output."""
    bit = CHAINS - 1 - chain
    outputs = [line[bit] for line in samples]
    inputs = [line[bit] for line in pattern]
    for delay in range(1, cycles - MARGIN // 2 + 1):
        window = outputs[delay:cycles]
        if any(value not in "01" for value in window):
            continue
        for inversion in (0, 1):
            if all(int(window[index]) == int(inputs[index]) ^ inversion for index in range(len(window))):
                return delay, inversion
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--models", nargs="+", type=pathlib.Path, required=True, help="cell and macro models")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    failures = []
    netlist = Netlist(args.netlist)
    flops = netlist.scan_flops()
    print(f"scan shift: {args.netlist}: {len(flops)} scan flops")
    if not flops:
        sys.exit("scan shift: FAIL, no scan flops")

    # Structure
    # The layout flow balances the chains, so chain k holds
    # floor(N/16) flops plus one for k < N mod 16.
    expected = {}
    chained = set()
    for chain in range(CHAINS):
        nominal = len(flops) // CHAINS + (chain < len(flops) % CHAINS)
        elements, count, inverted, fault = trace_chain(netlist, chain)
        chained.update(elements)
        latches = len(elements) - count
        if fault:
            failures.append(f"chain {chain} breaks: {fault}")
            expected[chain] = (nominal, nominal % 2)
        else:
            expected[chain] = (count, inverted)
            if count != nominal:
                failures.append(f"chain {chain} has {count} flops, {nominal} expected")
        print(f"scan shift: chain {chain}: {count} flops, {latches} lockup latches, length {len(elements)}, "
              f"{'inverting' if inverted else 'not inverting'}{', BROKEN' if fault else ''}")
    unchained = [name for name in flops if name not in chained]
    if unchained:
        failures.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")

    # Shift pattern
    args.work.mkdir(parents=True, exist_ok=True)
    cycles = max(delay for delay, _ in expected.values()) + MARGIN
    generator = random.Random(args.seed)
    pattern = ["".join(generator.choice("01") for _ in range(CHAINS)) for _ in range(cycles)]
    pattern_file = args.work / "pattern.txt"
    sample_file = args.work / "samples.txt"
    file_list = args.work / "files.f"
    pattern_file.write_text("\n".join(pattern) + "\n")
    sample_file.unlink(missing_ok=True)
    tb = pathlib.Path(__file__).with_name("scan_shift_tb.sv")
    file_list.write_text("\n".join(str(path.resolve()) for path in [*args.models, args.netlist, tb]) + "\n")

    command = shlex.split(args.simulator) + ["-f", str(file_list), f"+pattern={pattern_file}",
                                             f"+samples={sample_file}", f"+cycles={cycles}"]
    print("scan shift: " + " ".join(command))
    with open(args.work / "simulation.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"scan shift: FAIL, simulation exit {result.returncode}, see {args.work / 'simulation.log'}")
    lines = sample_file.read_text().split() if sample_file.exists() else []
    if len(lines) != cycles + 1 or lines[-1] != "end" or any(len(line) != CHAINS for line in lines[:-1]):
        sys.exit(f"scan shift: FAIL, incomplete samples in {sample_file}")
    samples = lines[:-1]

    # Compare
    for chain in range(CHAINS):
        delay, inversion = measured_shift(samples, pattern, chain, cycles)
        want_delay, want_inversion = expected[chain]
        seen = "no shift found" if delay is None else f"delay {delay}, {'inverted' if inversion else 'true'}"
        verdict = "ok" if (delay, inversion) == (want_delay, want_inversion) else "MISMATCH"
        print(f"scan shift: chain {chain}: {seen}; expected delay {want_delay}, "
              f"{'inverted' if want_inversion else 'true'}: {verdict}")
        if verdict != "ok":
            failures.append(f"chain {chain} output: {seen}")

    for failure in failures:
        print(f"scan shift: {failure}")
    print(f"scan shift: {'FAIL' if failures else 'PASS'}, {CHAINS} chains, {cycles} shift cycles")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
