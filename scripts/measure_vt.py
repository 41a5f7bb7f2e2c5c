#!/usr/bin/env python3
import argparse
import collections
import re
import sys

cell_pattern = re.compile(r"_ASAP7_75t_(SL|L|R)$")
physical_pattern = re.compile(r"^(TAPCELL|FILLER|DECAP)")
instance_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
flavours = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def read_netlist(path):
    """Cell counts by flavour; a spare counts apart until a change uses it,
    which its driven output shows."""
    modules = []
    counts = collections.Counter()
    spares = collections.Counter()
    others = collections.Counter()
    with open(path) as netlist:
        text = netlist.read()
    for line in text.splitlines():
        found = re.match(r"^\s*module\s+([A-Za-z_][\w$]*)", line)
        if found:
            modules.append(found.group(1))
    for found in instance_pattern.finditer(text):
        master = found.group(1)
        if master in keywords:
            continue
        flavour = cell_pattern.search(master)
        if flavour:
            used = re.search(r"\.Y\(", found.group(3))
            if found.group(2).startswith("spare_") and not used:
                spares[flavours[flavour.group(1)]] += 1
            elif not physical_pattern.match(master):
                counts[flavours[flavour.group(1)]] += 1
        else:
            others[master] += 1
    if len(modules) != 1:
        raise ValueError(f"{path}: expected one module, found {len(modules)}")
    if not counts:
        raise ValueError(f"{path}: no standard cells")
    return modules[0], counts, spares, others


def share(counts):
    return 100.0 * counts["SLVT"] / sum(counts.values())


def show(name, counts, spares):
    total = sum(counts.values())
    parts = ", ".join(f"{flavour} {counts[flavour]}" for flavour in ("LVT", "RVT", "SLVT"))
    spare_parts = ", ".join(f"{flavour} {spares[flavour]}" for flavour in ("LVT", "RVT", "SLVT"))
    print(f"{name}: {total} cells ({parts}), SLVT {share(counts):.1f}%, "
          f"and {sum(spares.values())} spare cells apart ({spare_parts})")


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--partition", required=True)
parser.add_argument("--limit", type=float, default=35.0)
arguments = parser.parse_args()

try:
    partition_name, partition_counts, partition_spares, partition_others = read_netlist(arguments.partition)
    top_name, top_counts, top_spares, top_others = read_netlist(arguments.top)
except (OSError, ValueError) as error:
    print(f"vt: FAIL, {error}")
    sys.exit(1)

copies = top_others.pop(partition_name, 0)
if copies == 0:
    print(f"vt: FAIL, {top_name} holds no instance of {partition_name}")
    sys.exit(1)

# the partition's cells count once for every instance of it
design_counts = collections.Counter(top_counts)
for flavour, count in partition_counts.items():
    design_counts[flavour] += copies * count
design_spares = collections.Counter(top_spares)
for flavour, count in partition_spares.items():
    design_spares[flavour] += copies * count

show(partition_name, partition_counts, partition_spares)
show(f"{top_name} own cells", top_counts, top_spares)
show(f"design ({copies} x {partition_name})", design_counts, design_spares)
for name, others in ((partition_name, partition_others), (top_name, top_others)):
    if others:
        print(f"{name}: not counted: " + ", ".join(f"{count} {master}" for master, count in sorted(others.items())))

over = [name for name, counts in ((partition_name, partition_counts), (top_name, top_counts), ("design", design_counts))
        if share(counts) > arguments.limit]
if over:
    print(f"vt: FAIL, SLVT over {arguments.limit:g}% in " + ", ".join(over))
    sys.exit(1)
print(f"vt: pass, SLVT at most {arguments.limit:g}% at every level")
