"""Splices the wire of a metal-only change into the patched layout.

The patched DEF has the new connections and every old wire. The routes DEF
comes from the routing session, where the changed nets were routed alone:
a net routed anew takes its wire from there, and a net that keeps its old
wire gets its branch net's wire added to it.
"""
import argparse
import re
import sys

ROUTING = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ")


def read_nets(path):
    """DEF text before, in and after NETS, and each net's entry by name."""
    text = open(path).read()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit(f"splice: no NETS section in {path}")
    body = text[start.end():end.start()]
    entries = re.split(r"(?m)^(?=\s*- )", body)
    nets = {}
    order = []
    for entry in entries:
        if not entry.strip():
            continue
        name = entry.split()[1]
        nets[name] = entry
        order.append(name)
    return text[:start.start()], nets, order, text[end.start():]


def split_entry(entry):
    """An entry as its head (connections, attributes) and its routing."""
    body = entry.rstrip()
    if not body.endswith(";"):
        sys.exit(f"splice: entry does not end with a semicolon: {body[:80]}")
    body = body[:-1].rstrip()
    match = ROUTING.search(body)
    if not match:
        return body, ""
    tail = body[match.start():]
    if re.search(r"\+ (?!ROUTED|FIXED|COVER|NOSHIELD)[A-Z]+", tail):
        sys.exit(f"splice: attributes after the routing of {body.split()[1]}")
    return body[:match.start()].rstrip(), tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("routes")
    parser.add_argument("plan")
    parser.add_argument("branches")
    parser.add_argument("out")
    args = parser.parse_args()

    head, nets, order, tail = read_nets(args.patched)
    _, routed_nets, _, _ = read_nets(args.routes)

    plan = [line.split() for line in open(args.plan) if line.strip()]
    branches = {}
    for line in open(args.branches):
        if line.strip():
            branch, net, _ = line.split()
            branches[net] = branch

    for kind, name, *_ in plan:
        if name not in nets:
            sys.exit(f"splice: {name} is not in {args.patched}")
        net_head, _ = split_entry(nets[name])
        if kind == "route":
            if name not in routed_nets:
                sys.exit(f"splice: {name} was not routed")
            _, wire = split_entry(routed_nets[name])
            if not wire:
                sys.exit(f"splice: {name} has no wire in {args.routes}")
        elif kind == "branch":
            branch = branches.get(name)
            if branch not in routed_nets:
                sys.exit(f"splice: no branch of {name} was routed")
            _, old_wire = split_entry(nets[name])
            _, branch_wire = split_entry(routed_nets[branch])
            if not old_wire or not branch_wire:
                sys.exit(f"splice: {name} lacks its old wire or its branch")
            wire = old_wire + "\n      NEW " + ROUTING.sub("", branch_wire, count=1)
        else:
            sys.exit(f"splice: unknown plan line {kind} {name}")
        nets[name] = f"{net_head}\n      {wire} ;\n"
        print(f"splice: {kind} {name}")

    with open(args.out, "w") as out:
        out.write(head)
        out.write(f"NETS {len(order)} ;\n")
        for name in order:
            out.write(nets[name])
        out.write(tail)


if __name__ == "__main__":
    main()
