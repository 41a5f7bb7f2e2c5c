#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser(description="power.sources of the top: feed points on the M9 straps under each bump pad")
parser.add_argument("def_file")
parser.add_argument("--pad", type=float, default=16.0, help="pad side, um")
parser.add_argument("--pitch", type=float, default=25.0, help="supply to ground along a row, um")
parser.add_argument("--edge", type=float, default=17.0, help="least distance from the die edge to a pad centre, um")
parser.add_argument("--rows", type=int, default=3, help="rows of pads, centred on the die")
parser.add_argument("--row-pitch", type=float, default=50.0, help="distance between rows, um")
parser.add_argument("--step", type=float, default=2.0, help="feed points along a strap, um")
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]

# vertical M9 straps of each rail
straps = {"VDD": [], "VSS": []}
net = None
for line in special.splitlines():
    start = re.match(r"\s*- (\S+)", line)
    if start:
        net = start.group(1)
    wire = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line)
    if wire and net in straps:
        width, x1, y1, x2, y2 = wire.groups()
        if x2 in ("*", x1):
            straps[net].append((int(x1) / units, int(width) / units))

# pads alternate supply and ground along each row, centred on the die
middle = (die[0] + die[2]) / 2
count = int((die[2] - die[0] - 2 * args.edge) // args.pitch) + 1
span = (count - 1) * args.pitch
centres = [middle - span / 2 + k * args.pitch for k in range(count)]
half = args.pad / 2
centre_y = (die[1] + die[3]) / 2
rows = [centre_y + (k - (args.rows - 1) / 2) * args.row_pitch for k in range(args.rows)]
for rail, first in (("VDD", 0), ("VSS", 1)):
    points = []
    pads = 0
    for row in rows:
        for x in centres[first::2]:
            pads += 1
            for strap_x, width in straps[rail]:
                if abs(strap_x - x) <= half:
                    n = int(args.pad / args.step)
                    for k in range(n + 1):
                        points.append((strap_x, row - half + k * args.step))
    print(f"# {rail}: {pads} pads, {len(points)} points")
    print(f"sources.{rail} = [")
    for k in range(0, len(points), 3):
        print("  " + " ".join(f'["M9", {x:.3f}, {y:.3f}],' for x, y in points[k:k + 3]))
    print("]")
