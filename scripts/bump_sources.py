#!/usr/bin/env python3
"""Print the sign-off [power] sources: micro-bump pads over the block on a 40 um pitch,
VDD and VSS alternating, each feeding the M9 straps of its net under its footprint."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--pitch", type=float, default=40.0)
parser.add_argument("--pad", type=float, default=16.0)
parser.add_argument("--step", type=float, default=4.0)
arguments = parser.parse_args()

text = open(arguments.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
die_x, die_y = int(die.group(3)) / units, int(die.group(4)) / units
special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]

# vertical M9 stripes of each supply net
straps = {"VDD": [], "VSS": []}
for block in re.split(r"\n\s*- ", special)[1:]:
    net = block.split()[0]
    if net not in straps:
        continue
    for x0, y0, x1, y1 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", block):
        if x1 in ("*", x0):
            straps[net].append(int(x0) / units)
if not straps["VDD"] or not straps["VSS"]:
    sys.exit("bump_sources: no vertical M9 straps of VDD and VSS in the DEF")

half = arguments.pad / 2
sources = {"VDD": [], "VSS": []}
column = 0
while (column + 0.5) * arguments.pitch < die_x:
    row = 0
    while (row + 0.5) * arguments.pitch < die_y:
        net = "VDD" if (column + row) % 2 == 0 else "VSS"
        bump_x, bump_y = (column + 0.5) * arguments.pitch, (row + 0.5) * arguments.pitch
        under = [x for x in straps[net] if abs(x - bump_x) <= half]
        if not under:
            sys.exit(f"bump_sources: no {net} strap under the bump at ({bump_x}, {bump_y})")
        y = bump_y - half
        while y <= bump_y + half + 1e-9:
            if 0.0 < y < die_y:
                sources[net].extend(["M9", round(x, 3), round(y, 3)] for x in under)
            y += arguments.step
        row += 1
    column += 1

print("# written by scripts/bump_sources.py from the routed DEF")
print("[power]")
for net in ("VDD", "VSS"):
    points = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in sources[net])
    print(f"sources.{net} = [{points}]")
