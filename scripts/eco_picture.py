#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("plan")
parser.add_argument("png")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--margin", type=float, default=6.0)
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

sizes = {}
for path in args.lef:
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (int(float(size.group(1)) * units), int(float(size.group(2)) * units))

section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
components = {}
for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.S | re.M):
    name, master, rest = match.groups()
    place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
    if place and master in sizes:
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(1)), int(place.group(2))
        components[name] = (master, db.Box(x, y, x + width, y + height))

# nets of the change, and the spares that drive one
changed = {line.split()[1] for line in open(args.plan) if line.strip()}
section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
used = set()
wires = []
for entry in re.split(r"(?m)^(?=\s*- )", section.group(1)):
    if not entry.strip():
        continue
    name = entry.split()[1]
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0]):
        if inst.startswith("spare_") and pin == "Y":
            used.add(inst)
    if name not in changed:
        continue
    for statement in re.split(r"\bNEW\b|\+ ROUTED", entry)[1:]:
        tokens = statement.replace(";", " ").split()
        if not tokens or not re.match(r"M\d", tokens[0]):
            continue
        points = []
        x = y = None
        for found in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", statement):
            x = x if found.group(1) == "*" else int(found.group(1))
            y = y if found.group(2) == "*" else int(found.group(2))
            points.append((x, y))
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            half = int(0.012 * units)
            wires.append(db.Box(min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half))
if not used:
    sys.exit("eco picture: no spare drives a net")

window = db.Box()
for name in used:
    window += components[name][1]
for box in wires:
    window += box
window = window.enlarged(int(args.margin * units), int(args.margin * units))

layout = db.Layout()
layout.dbu = 1.0 / units
cell = layout.create_cell("change")
cells_layer = layout.layer(1, 0)
free_layer = layout.layer(2, 0)
used_layer = layout.layer(3, 0)
wire_layer = layout.layer(4, 0)
for name, (master, box) in components.items():
    if not box.overlaps(window):
        continue
    if name in used:
        continue
    elif name.startswith("spare_") and not master.startswith("TIE"):
        cell.shapes(free_layer).insert(box)
    elif not re.match(r"(FILLER|TAPCELL|DECAP)", master):
        cell.shapes(cells_layer).insert(box)
for box in wires:
    cell.shapes(wire_layer).insert(box)
for name in used:
    cell.shapes(used_layer).insert(components[name][1].enlarged(int(0.3 * units), int(0.3 * units)))

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
styles = {1: (0x505050, 1), 2: (0xffd000, 0), 3: (0xff3030, 0), 4: (0x40e0ff, 0)}
for number, (color, dither) in styles.items():
    node = lay.LayerProperties()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.zoom_box(db.DBox(window.left / units, window.bottom / units, window.right / units, window.top / units))
view.save_image(args.png, 900, 640)
print(f"eco picture: {len(used)} used spares and {len(wires)} wire segments of {len(changed)} nets in {args.png}")
