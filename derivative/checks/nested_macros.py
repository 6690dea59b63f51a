#!/usr/bin/env python3
"""Markers of one deck rule at the top that must all lie on an SRAM inside a tile.

usage: nested_macros.py VIOLATIONS TOP_DEF TILE_DEF RULE [--lef-dir DIR]

VIOLATIONS has a line "RULE x0 y0 x1 y1" a marker, in um. The tile's SRAMs
are its fakeram instances, taken from its DEF with their sizes from the kit's
LEFs. The check fails on a marker that lies on no SRAM of any tile, on a
file without such markers, and on a line that it cannot read.
"""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("violations")
parser.add_argument("top_def")
parser.add_argument("tile_def")
parser.add_argument("rule")
parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "lef"))
args = parser.parse_args()


def fail(message):
    print("nested macros: FAIL " + message)
    sys.exit(1)


def units(text):
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not found:
        fail("no units")
    return float(found.group(1))


# Tiles of the top
top = open(args.top_def).read()
scale = units(top)
tiles = []
for name, x, y, orient in re.findall(r"- (tiles\S+) bc_lane_pair .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", top):
    tiles.append((name, int(x) / scale, int(y) / scale, orient))
if len(tiles) != 4:
    fail("%d tiles in %s, four expected" % (len(tiles), args.top_def))

# SRAMs of the tile, in its own frame
tile = open(args.tile_def).read()
tile_scale = units(tile)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", tile)
tile_height = int(die.group(4)) / tile_scale
sizes = {}
srams = []
for master, x, y, orient in re.findall(r"- \S+ (fakeram\w+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", tile):
    if master not in sizes:
        lef = open(os.path.join(args.lef_dir, master + ".lef")).read()
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef)
        if not size:
            fail("no size in the LEF of " + master)
        sizes[master] = (float(size.group(1)), float(size.group(2)))
    width, height = sizes[master]
    x0, y0 = int(x) / tile_scale, int(y) / tile_scale
    srams.append((x0, y0, x0 + width, y0 + height))
if not srams:
    fail("no SRAM in " + args.tile_def)

# Markers of the rule
markers = []
for number, line in enumerate(open(args.violations), 1):
    fields = line.split()
    if len(fields) != 5:
        fail("line %d of %s is not 'RULE x0 y0 x1 y1'" % (number, args.violations))
    if fields[0] != args.rule:
        continue
    try:
        x0, y0, x1, y1 = map(float, fields[1:])
    except ValueError:
        fail("line %d of %s has no coordinates" % (number, args.violations))
    markers.append(((x0 + x1) / 2, (y0 + y1) / 2))
if not markers:
    fail("no %s marker in %s" % (args.rule, args.violations))


def on_sram(x, y):
    for name, tile_x, tile_y, orient in tiles:
        local_x = x - tile_x
        if orient == "N":
            local_y = y - tile_y
        elif orient == "FS":
            local_y = tile_height - (y - tile_y)
        else:
            fail("tile %s stands %s" % (name, orient))
        for x0, y0, x1, y1 in srams:
            if x0 <= local_x <= x1 and y0 <= local_y <= y1:
                return True
    return False


outside = [marker for marker in markers if not on_sram(*marker)]
for x, y in outside[:10]:
    print("nested macros: %s marker at (%.3f, %.3f) um on no SRAM of a tile" % (args.rule, x, y))
if outside:
    fail("%d of %d %s markers lie on no SRAM of a tile" % (len(outside), len(markers), args.rule))
print("nested macros: PASS, all %d %s markers lie on the %d SRAMs of the four tiles" % (len(markers), args.rule, len(srams)))
