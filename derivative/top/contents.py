#!/usr/bin/env python3
"""Contents of a level's scan netlist for the outline: standard cells with
every plain flop at its scan twin's size, and SRAMs, in um2.

usage: contents.py NETLIST LEF...
"""
import re
import sys

PLAIN_FLOP = 'DFFHQNx1_ASAP7_75t_L'
SCAN_FLOP = 'SDFHx1_ASAP7_75t_L'

netlist, lefs = sys.argv[1], sys.argv[2:]
size = {}
for lef in lefs:
    name = None
    for line in open(lef):
        match = re.match(r'\s*MACRO\s+(\S+)', line)
        if match:
            name = match.group(1)
        match = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
        if match and name:
            size[name] = float(match.group(1)) * float(match.group(2))

cells = macros = 0.0
count = 0
for match in re.finditer(r'^\s*(\w+)\s+\\?\S+\s*\(', open(netlist).read(), re.M):
    master = match.group(1)
    if master in ('module', 'input', 'output', 'wire', 'assign'):
        continue
    if master not in size:
        sys.exit(f'contents: no size for {master}')
    area = size[SCAN_FLOP if master == PLAIN_FLOP else master]
    if master.startswith('fakeram'):
        macros += area
    else:
        cells += area
    count += 1
print(f'{cells + macros:.1f} cells {cells:.1f} macros {macros:.1f} instances {count}')
