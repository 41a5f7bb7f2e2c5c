#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("top_def")
parser.add_argument("partition_def")
parser.add_argument("png")
parser.add_argument("--lef", action="append", default=[])
args = parser.parse_args()


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"spare picture: no components in {path}")
    components = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            components.append((name, master, int(place.group(1)), int(place.group(2)), place.group(3)))
    return units, die, components


# sizes of the macros and blocks
sizes = {}
for path in args.lef:
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
        if size and re.search(r"CLASS (BLOCK|RING|PAD)", match.group(2)):
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))

units, die, top = read_def(args.top_def)
partition_units, _, partition = read_def(args.partition_def)
if partition_units != units:
    sys.exit("spare picture: the two DEFs differ in units")

layout = db.Layout()
layout.dbu = 1.0 / units
cell = layout.create_cell("spares")
outline = layout.layer(1, 0)
blocks = layout.layer(2, 0)
top_spares = layout.layer(3, 0)
partition_spares = layout.layer(4, 0)
memories = layout.layer(5, 0)
marker = int(1.2 * units)

line = int(0.5 * units)
x0, y0, x1, y1 = die
for box in ((x0, y0, x1, y0 + line), (x0, y1 - line, x1, y1), (x0, y0, x0 + line, y1), (x1 - line, y0, x1, y1)):
    cell.shapes(outline).insert(db.Box(*box))


def spare_marker(x, y):
    return db.Box(x - marker // 2, y - marker // 2, x + marker // 2, y + marker // 2)


# spare groups are drawn at their tie cells
count = 0
for name, master, x, y, orient in top:
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        layer = blocks if master == "crosstrack_reader" else memories
        cell.shapes(layer).insert(db.Box(x, y, x + int(width * units), y + int(height * units)))
        if master == "crosstrack_reader":
            if orient != "N":
                sys.exit(f"spare picture: {name} is not in R0")
            for part_name, part_master, part_x, part_y, part_orient in partition:
                if part_master in sizes:
                    part_width, part_height = sizes[part_master]
                    cell.shapes(memories).insert(db.Box(x + part_x, y + part_y,
                        x + part_x + int(part_width * units), y + part_y + int(part_height * units)))
                elif part_name.startswith("spare_") and part_name.endswith("_tie"):
                    cell.shapes(partition_spares).insert(spare_marker(x + part_x, y + part_y))
                    count += 1
    elif name.startswith("spare_") and name.endswith("_tie"):
        cell.shapes(top_spares).insert(spare_marker(x, y))
        count += 1
if count == 0:
    sys.exit("spare picture: no spare groups found")

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
styles = {1: (0xc0c0c0, 0), 2: (0x203870, 0), 5: (0x6080c0, 0), 3: (0xffd000, 0), 4: (0x40ff60, 0)}
for number, (color, dither) in styles.items():
    node = lay.LayerProperties()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(args.png, 900, 320)
print(f"spare picture: {count} groups drawn in {args.png}")
