#!/usr/bin/env python3
"""Scan shift of the derivative over both levels: the top's netlist with the tile's as its module, traced and shifted."""

import argparse
import collections
import pathlib
import random
import re
import shlex
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "checks"))
from scan_shift import CHAINS, MARGIN, is_buffer, is_inverter, is_latch, is_scan_flop, measured_shift, trace_chain  # noqa: E402

from netlist import FlatNetlist, NetlistError  # noqa: E402

TILES = 4
TILE = re.compile(r"^\\tiles\[(\d+)\]\.u_tile/")
CLOCK_PORTS = ("core_clk", "hclk")


def display(name):
    return name.replace("\\", "")


def clock_drivers(netlist):
    """Driving cell and input of every net that a buffer, inverter or clock gate drives."""
    drivers = {}
    for name, (cell, pins) in netlist.cells.items():
        if (is_buffer(cell) or is_inverter(cell)) and "Y" in pins and "A" in pins:
            drivers[netlist.net(pins["Y"])] = (name, netlist.net(pins["A"]))
        elif cell.startswith("ICG") and "GCLK" in pins and "CLK" in pins:
            drivers[netlist.net(pins["GCLK"])] = (name, netlist.net(pins["CLK"]))
    return drivers


def clock_port(netlist, drivers, name):
    """Clock port behind a cell's CLK pin, or the reason none is found."""
    net = netlist.net(netlist.cells[name][1].get("CLK", ""))
    for _ in range(64):
        if net in CLOCK_PORTS:
            return net
        if net not in drivers:
            return f"undriven at {display(net)}"
        net = drivers[net][1]
    return "a loop"


def place(name):
    tile = TILE.match(name)
    return f"tile {tile.group(1)}" if tile else "the top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", type=pathlib.Path, required=True, help="netlist of antshrike_bc8")
    parser.add_argument("--tile", type=pathlib.Path, nargs="+", required=True, help="netlists of the tile's modules")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--models", nargs="+", type=pathlib.Path, required=True, help="cell and macro models")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in [args.top, *args.tile, *args.models]:
        if not path.is_file():
            sys.exit(f"scan shift: FAIL, no file {path}")
    try:
        netlist = FlatNetlist([args.top, *args.tile], "antshrike_bc8")
    except NetlistError as error:
        sys.exit(f"scan shift: FAIL, netlist: {error}")
    tiles = sorted(path for path, cell in netlist.instances.items() if TILE.match(path + "/"))
    flops = [name for name, (cell, _) in netlist.cells.items() if is_scan_flop(cell)]
    by_place = collections.Counter(place(name) for name in flops)
    print(f"scan shift: {args.top} over {', '.join(str(path) for path in args.tile)}: {len(flops)} scan flops, "
          + ", ".join(f"{count} in {where}" for where, count in sorted(by_place.items())))
    failures = []
    if len(tiles) != TILES:
        failures.append(f"{len(tiles)} tile instances, {TILES} expected")
    if not flops:
        sys.exit("scan shift: FAIL, no scan flops")

    # Structure
    # Every chain runs from its scan_in port through a segment of top flops
    # and then through tiles 0 to 3 in turn. Lengths may differ by one flop
    # at most over all chains.
    shortest = len(flops) // CHAINS
    longest = shortest + (len(flops) % CHAINS != 0)
    drivers = clock_drivers(netlist)
    expected = {}
    chained = set()
    for chain in range(CHAINS):
        elements, count, inverted, fault = trace_chain(netlist, chain)
        chained.update(elements)
        if fault:
            failures.append(f"chain {chain} breaks: {display(fault)}")
            expected[chain] = (shortest, shortest % 2)
        else:
            expected[chain] = (count, inverted)
            if count not in (shortest, longest):
                failures.append(f"chain {chain} has {count} flops, {shortest} or {longest} expected")

        # Order of the segments
        segments = []
        for name in elements:
            if not segments or segments[-1][0] != place(name):
                segments.append([place(name), 0])
            if is_scan_flop(netlist.cells[name][0]):
                segments[-1][1] += 1
        order = [where for where, _ in segments]
        if not fault and order != ["the top"] + [f"tile {k}" for k in range(TILES)]:
            failures.append(f"chain {chain} runs through {', '.join(order)}")
        tile_lengths = {size for where, size in segments if where != "the top"}
        if len(tile_lengths) > 1:
            failures.append(f"chain {chain} takes {sorted(tile_lengths)} flops in different tiles")

        # Lockup latches where the clock changes
        previous = None
        latches = []
        crossings = 0
        for name in elements:
            cell = netlist.cells[name][0]
            port = clock_port(netlist, drivers, name)
            if port not in CLOCK_PORTS:
                failures.append(f"chain {chain}: {display(name)} has no clock port ({port})")
                continue
            if is_latch(cell):
                latches.append((name, port))
                continue
            if previous is not None and previous[1] != port:
                crossings += 1
                if len(latches) != 1:
                    failures.append(f"chain {chain}: {len(latches)} lockup latches from {display(previous[0])} "
                                    f"({previous[1]}) to {display(name)} ({port})")
                elif latches[0][1] != previous[1]:
                    failures.append(f"chain {chain}: lockup latch {display(latches[0][0])} is on {latches[0][1]}, "
                                    f"not on the launching {previous[1]}")
            elif latches:
                failures.append(f"chain {chain}: lockup latch {display(latches[0][0])} between two {port} flops")
            previous = (name, port)
            latches = []

        segment_text = ", ".join(f"{where} {size}" for where, size in segments)
        print(f"scan shift: chain {chain}: {count} flops ({segment_text}), {len(elements) - count} lockup latches "
              f"at {crossings} clock changes, {'inverting' if inverted else 'not inverting'}{', BROKEN' if fault else ''}")
    unchained = [name for name in flops if name not in chained]
    if unchained:
        failures.append(f"{len(unchained)} scan flops on no chain, first {display(unchained[0])}")
    counts = [expected[chain][0] for chain in range(CHAINS)]
    print(f"scan shift: chains of {min(counts)} to {max(counts)} flops, {sum(counts)} of {len(flops)} in all")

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
    bench = pathlib.Path(__file__).with_name("scan_shift_tb.sv")
    sources = [*args.models, args.top, *args.tile, bench]
    file_list.write_text("\n".join(str(path.resolve()) for path in sources) + "\n")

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
