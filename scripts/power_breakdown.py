#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import pathlib
import re
import sys

repair_pattern = re.compile(r"^(rebuffer|load_slew|hold|input|output|wire|split|max_cap|max_length)\d+$")
physical_pattern = re.compile(r"^(TAPCELL|FILLER|DECAP)")
instance_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.M | re.S)
connection_pattern = re.compile(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", re.S)
activity_pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
classes = ("clock", "sequential", "combinational", "macro")
columns = ("flops", "clock gates", "memories", "clock tree", "other")
expand_depth = 8
widest_cone = 16
widest_condition = 10
refinements = 4


class Fail(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Fail(f"{path}: missing")
    return path


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def base_name(instance):
    name = re.sub(r"\$_.*$", "", instance)
    while re.search(r"\[\d+\]$", name):
        name = re.sub(r"\[\d+\]$", "", name)
    if name.startswith("spare_"):
        return "spare flops"
    return name


def unit_of(instance):
    return instance.split(".", 1)[0] if "." in instance else None


# liberty functions

def tokens_of(text):
    found = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()]", text)
    if "".join(found) != re.sub(r"\s+", "", text):
        raise Fail(f"liberty function not understood: {text}")
    return found


def compile_function(text):
    words = tokens_of(text)
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def factor():
        word = take()
        if word == "!":
            inner = factor()
            node = ("not", inner)
        elif word == "(":
            node = expression()
            if take() != ")":
                raise Fail(f"liberty function not understood: {text}")
        elif word in ("0", "1"):
            node = ("const", int(word))
        elif re.match(r"[A-Za-z_]", word):
            node = ("pin", word)
        else:
            raise Fail(f"liberty function not understood: {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = factor()
        while peek() is not None and (peek() in ("&", "*", "!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek())):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, factor())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def expression():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(words):
        raise Fail(f"liberty function not understood: {text}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask & ~evaluate(tree[1], values, mask)
    left, right = evaluate(tree[1], values, mask), evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(need(path), "rt") as stream:
            text = stream.read()
        starts = [(found.start(), found.group(1)) for found in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = {}
            heads = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body))
            for number, head in enumerate(heads):
                stop = heads[number + 1].start() if number + 1 < len(heads) else len(body)
                block = body[head.end():stop]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", block)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
                pins.setdefault(head.group(2), (direction.group(1) if direction else None, function.group(1) if function else None))
            cells[name] = {
                "pins": pins,
                "sequential": bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)),
                "gate": bool(re.search(r"clock_gating_integrated_cell", body)),
            }
    if missing := sorted(wanted - cells.keys()):
        raise Fail(f"no liberty for {', '.join(missing[:5])}")
    return cells


def library_paths(run):
    script = need(run / "power" / "power.tcl").read_text()
    found = re.search(r"set ::so::libs \[list (.*)\]", script)
    if not found:
        raise Fail(f"{run / 'power' / 'power.tcl'}: no library list")
    paths = [pathlib.Path(path) for path in re.findall(r'"([^"]+)"', found.group(1))]
    # the run folder may have moved since sign-off, and its own macro views travel with it
    return [run / "power" / path.name if path.parent.name == "power" else path for path in paths]


# run inputs

def read_report(run):
    report = json.loads(need(run / "report.json").read_text())
    figures = report.get("figures", {})
    names = ["power_mw", "macro_power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw"]
    names += [f"{name}_power_mw" for name in classes]
    if missing := [name for name in names if name not in figures]:
        raise Fail(f"{run / 'report.json'}: no {', '.join(missing)}")
    return report["name"], figures


def read_instances(run):
    path = need(run / "power" / "instances.tsv")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:6])
            except (ValueError, IndexError):
                raise Fail(f"{path}:{number}: not parsed: {line.strip()}")
            if len(fields) != 6:
                raise Fail(f"{path}:{number}: not parsed: {line.strip()}")
            rows[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching, "leakage": leakage, "total": total}
    if not rows:
        raise Fail(f"{path}: no instances")
    return rows


def read_groups(run):
    path = need(run / "power" / "clocks.log")
    groups = {}
    text = path.read_text()
    for kind, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M):
        groups[name] = kind
    if not groups or "SCRIPT FINISHED" not in text:
        raise Fail(f"{path}: no GROUP lines or the script did not finish")
    return groups


def read_activity(run):
    path = need(run / "activity" / "activity.tcl")
    activity = {}
    with open(path) as script:
        for number, line in enumerate(script, 1):
            line = line.rstrip("\n")
            found = activity_pattern.match(line)
            if found:
                activity[re.sub(r"\\(.)", r"\1", found.group(1))] = (float(found.group(2)), float(found.group(3)))
                continue
            # the file ends with the loop that applies the table
            if line.startswith("foreach {objects setter}"):
                break
            raise Fail(f"{path}:{number}: not parsed: {line}")
    if "clk" not in activity or activity["clk"][0] <= 0:
        raise Fail(f"{path}: no activity on clk")
    return activity


def read_netlist(run):
    path = need(run / "layout" / "final.v")
    text = path.read_text()
    instances = {}
    for found in instance_pattern.finditer(text):
        cell = found.group(1)
        if cell in keywords:
            continue
        pins = {}
        for pin, net in connection_pattern.findall(found.group(3)):
            net = net.strip()
            if net.startswith("{"):
                bits = [plain(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = plain(net)
        instances[plain(found.group(2))] = (cell, pins)
    ports = set()
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        for name in names.split(","):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports.add((direction, f"{plain(name)}[{bit}]"))
            else:
                ports.add((direction, plain(name)))
    if not instances:
        raise Fail(f"{path}: no instances")
    return instances, ports


# netlist views

class Design:
    def __init__(self, run):
        self.run = run
        self.name, self.figures = read_report(run)
        self.rows = read_instances(run)
        self.groups = read_groups(run)
        self.activity = read_activity(run)
        self.instances, ports = read_netlist(run)
        self.inputs = {name for direction, name in ports if direction == "input"}
        if missing := sorted(name for name, row in self.rows.items() if name not in self.instances and not physical_pattern.match(row["cell"])):
            raise Fail(f"{run}: {len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")
        wanted = {cell for cell, _ in self.instances.values()}
        self.cells = read_liberty(library_paths(run), wanted)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            liberty = self.cells[cell]["pins"]
            for pin, net in pins.items():
                direction = (liberty.get(pin) or liberty.get(re.sub(r"\[\d+\]$", "", pin)) or (None, None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        self.frequency = self.activity["clk"][0] / 2
        self.trees = {}

    def function_of(self, name):
        cell, pins = self.instances[name]
        info = self.cells[cell]
        if info["sequential"] or info["gate"]:
            return None
        outputs = [(pin, function) for pin, (direction, function) in info["pins"].items() if direction == "output"]
        if len(outputs) != 1 or outputs[0][1] is None:
            return None
        key = (cell, outputs[0][0])
        if key not in self.trees:
            self.trees[key] = compile_function(outputs[0][1])
        return self.trees[key]

    def transparent(self, net):
        """Net and polarity behind buffers and inverters."""
        inverted = False
        while net in self.driver:
            name, _ = self.driver[net]
            tree = self.function_of(name)
            if tree is None:
                break
            if tree[0] == "pin":
                pass
            elif tree[0] == "not" and tree[1][0] == "pin":
                inverted = not inverted
            else:
                break
            net = self.instances[name][1][(tree[1] if tree[0] == "not" else tree)[1]]
        return net, inverted

    def duty(self, net):
        """Share of time that a net is high, from its driver's pin in the workload."""
        if net in self.driver:
            name, pin = self.driver[net]
            key = f"{name}.{pin}"
        elif net in self.inputs:
            key = net
        else:
            return None, f"{net} has no driver"
        if key not in self.activity:
            return None, f"no activity on {key}"
        return self.activity[key][1], None

    def toggles(self, name, pin):
        key = f"{name}.{pin}"
        if key not in self.activity:
            return None
        return self.activity[key][0] / self.frequency

    def clock_source(self, name):
        """Walks the CLK net back through buffers and inverters to a clock gate or a port."""
        net = self.instances[name][1].get("CLK")
        if net is None:
            return "no CLK pin", None
        leaf = self.driver.get(net, (None, None))[0]
        while True:
            if net in self.inputs and net not in self.driver:
                return "root", leaf
            if net not in self.driver:
                return f"undriven {net}", leaf
            driver, _ = self.driver[net]
            cell = self.instances[driver][0]
            if self.cells[cell]["gate"]:
                return driver, leaf
            tree = self.function_of(driver)
            if tree is None or not (tree[0] == "pin" or (tree[0] == "not" and tree[1][0] == "pin")):
                return f"driven by {cell}", leaf
            net = self.instances[driver][1][(tree[1] if tree[0] == "not" else tree)[1]]


# load rate

def patterns(count):
    size = 1 << count
    mask = (1 << size) - 1
    variables = []
    for index in range(count):
        block = (1 << (1 << index)) - 1
        period = 1 << (index + 1)
        word = 0
        for start in range(1 << index, size, period):
            word |= block << start
        variables.append(word)
    return variables, mask


pattern_cache = {}


def load_rate(design, name):
    """Share of cycles in which a flop takes its D input, from the select of its hold multiplexer."""
    cell, pins = design.instances[name]
    outputs = {pin: net for pin, net in pins.items() if design.cells[cell]["pins"].get(pin, (None,))[0] == "output"}
    feedback = {net: pin for pin, net in outputs.items()}
    if "D" not in pins:
        return None, None, "no D pin"

    reaches = {}

    def reaches_feedback(net, depth):
        if net in feedback:
            return True
        if depth == 0 or net not in design.driver:
            return False
        if (net, depth) in reaches:
            return reaches[(net, depth)]
        reaches[(net, depth)] = False
        driver, _ = design.driver[net]
        answer = False
        if design.function_of(driver) is not None:
            answer = any(reaches_feedback(source, depth - 1) for pin, source in design.instances[driver][1].items() if design.cells[design.instances[driver][0]]["pins"].get(pin, (None,))[0] == "input")
        reaches[(net, depth)] = answer
        return answer

    if not reaches_feedback(pins["D"], expand_depth):
        if "$_DFFE_" in name or "$_SDFFE_" in name:
            return None, None, f"no path from Q to D within {expand_depth} cells"
        return 1.0, 1.0, None

    expanded = {net for (net, _), value in reaches.items() if value}
    result = None
    for _ in range(refinements + 1):
        leaves = []
        trees = {}

        def build(net):
            if net in feedback:
                return ("q", outputs_polarity(feedback[net]))
            if net in trees:
                return trees[net]
            driver = design.driver.get(net, (None, None))[0]
            tree = design.function_of(driver) if driver else None
            simple = tree is not None and (tree[0] == "pin" or (tree[0] == "not" and tree[1][0] == "pin") or tree[0] == "const")
            if tree is not None and (simple or net in expanded):
                inputs = design.instances[driver][1]
                node = ("cell", tree, {pin: build(inputs[pin]) for pin in pins_of(tree)})
            else:
                if net not in leaves:
                    leaves.append(net)
                node = ("leaf", leaves.index(net))
            trees[net] = node
            return node

        def outputs_polarity(pin):
            function = design.cells[cell]["pins"][pin][1] or ""
            return function.strip().startswith("!") or pin == "QN"

        top = build(pins["D"])
        if len(leaves) > widest_cone:
            return None, None, f"the D cone has {len(leaves)} inputs"
        if len(leaves) not in pattern_cache:
            pattern_cache[len(leaves)] = patterns(len(leaves))
        variables, mask = pattern_cache[len(leaves)]

        def value(node, q):
            if node[0] == "q":
                return mask & ~q if node[1] else q
            if node[0] == "leaf":
                return variables[node[1]]
            return evaluate(node[1], {pin: value(child, q) for pin, child in node[2].items()}, mask)

        low, high = value(top, 0), value(top, mask)
        holds = mask & ~low & high
        support = []
        for index, variable in enumerate(variables):
            shift = 1 << index
            if ((holds & variable) >> shift) != (holds & ~variable & mask):
                support.append(index)
        result = (leaves, variables, mask, holds, support)
        if len(support) <= 1:
            break
        grown = {leaves[index] for index in support if leaves[index] in design.driver and design.function_of(design.driver[leaves[index]][0]) is not None}
        if not grown - expanded:
            break
        expanded |= grown

    # a cycle loads unless the multiplexer gives D = Q, so a counter that toggles loads every cycle
    leaves, variables, mask, holds, support = result
    if holds == 0:
        return 1.0, 1.0, None
    if holds == mask:
        return 0.0, 0.0, None
    duties = []
    for index in support:
        duty, reason = design.duty(leaves[index])
        if duty is None:
            return None, None, reason
        duties.append(duty)
    if len(support) > widest_condition:
        return None, None, f"the hold condition is a function of {len(support)} nets"
    truth = [(holds >> sum(1 << support[bit] for bit in range(len(support)) if point >> bit & 1)) & 1 for point in range(1 << len(support))]
    if len(support) == 1:
        return (1 - duties[0], 1 - duties[0], None) if truth[1] else (duties[0], duties[0], None)
    # with only each net's own duty, a condition of several nets is known only within bounds
    low, high = bounds(truth, duties)
    low_not, high_not = bounds([1 - value for value in truth], duties)
    return 1 - min(high, 1 - low_not), 1 - max(low, 1 - high_not), None


def bounds(truth, duties):
    """Bounds on the chance of a condition from a cover by implicants: the likeliest
    implicant at least, the sum of the cover at most."""
    count = len(duties)
    covered = set()
    terms = []
    for point, value in enumerate(truth):
        if not value or point in covered:
            continue
        term = {bit: point >> bit & 1 for bit in range(count)}
        for bit in range(count):
            trial = {key: level for key, level in term.items() if key != bit}
            if all(truth[other] for other in range(1 << count) if all((other >> key & 1) == level for key, level in trial.items())):
                term = trial
        terms.append(term)
        covered |= {other for other in range(1 << count) if all((other >> key & 1) == level for key, level in term.items())}
    if not terms:
        return 0.0, 0.0
    chances = [[duties[bit] if level else 1 - duties[bit] for bit, level in term.items()] for term in terms]
    low = max(max(0.0, sum(values) - (len(values) - 1)) if values else 1.0 for values in chances)
    high = min(1.0, sum(min(values) if values else 1.0 for values in chances))
    return low, high


def pins_of(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(pins_of(child) for child in tree[1:]))


# breakdowns

def breakdown(design):
    figures = design.figures
    rows = design.rows
    by_class = collections.Counter()
    liberty_macros = collections.Counter()
    blocks = []
    for name, row in rows.items():
        kind = design.groups.get(name, "combinational")
        cell = row["cell"]
        if "_ASAP7_75t_" not in cell and not physical_pattern.match(cell):
            kind = "macro"
            if row["total"] > 0:
                liberty_macros[cell] += row["total"]
            else:
                blocks.append(name)
        by_class[kind] += row["total"] * 1e3
    instances_mw = sum(row["total"] for row in rows.values()) * 1e3
    fixed_mw = figures["power_mw"] - instances_mw
    checks = []
    for kind in ("clock", "sequential", "combinational"):
        checks.append((f"{kind}_power_mw", by_class[kind], figures[f"{kind}_power_mw"]))
    checks.append(("macro_power_mw less fixed figures", by_class["macro"], figures["macro_power_mw"] - fixed_mw))
    checks.append(("leakage_power_mw", sum(row["leakage"] for row in rows.values()) * 1e3, figures["leakage_power_mw"]))
    checks.append(("internal_power_mw", sum(row["internal"] for row in rows.values()) * 1e3, figures["internal_power_mw"]))
    checks.append(("switching_power_mw", sum(row["switching"] for row in rows.values()) * 1e3, figures["switching_power_mw"]))
    for label, summed, reported in checks:
        if abs(summed - reported) > 1e-6 * max(1.0, abs(reported)):
            raise Fail(f"{design.name}: {label} is {reported:.6f} mW in the report, but the power table sums to {summed:.6f} mW")
    return {
        "classes": {kind: figures[f"{kind}_power_mw"] for kind in classes},
        "leakage": figures["leakage_power_mw"],
        "power": figures["power_mw"],
        "instances": instances_mw,
        "fixed": fixed_mw,
        "liberty_macros": {cell: watts * 1e3 for cell, watts in liberty_macros.items()},
        "blocks": blocks,
        "own_logic": figures["power_mw"] - figures["macro_power_mw"],
    }


def kind_of(design, name):
    row = design.rows[name]
    cell = row["cell"]
    if "_ASAP7_75t_" not in cell:
        return "memories"
    if physical_pattern.match(cell):
        return "physical"
    info = design.cells[cell]
    if info["gate"]:
        return "clock gates"
    if info["sequential"]:
        return "flops"
    if design.groups.get(name) == "clock":
        return "clock tree"
    return "other"


def unit_label(design, name):
    unit = unit_of(name)
    if unit:
        return unit
    if design.groups.get(name) == "clock":
        return "(clock tree)"
    if repair_pattern.match(name):
        return "(repair and port buffers)"
    return "(other, no unit)"


def units(design, blocks):
    table = collections.defaultdict(collections.Counter)
    for name, row in design.rows.items():
        if name in blocks or physical_pattern.match(row["cell"]):
            continue
        table[unit_label(design, name)][kind_of(design, name)] += row["total"] * 1e3
    return table


def registers(design):
    flops = [name for name, (cell, _) in design.instances.items()
             if design.cells[cell]["sequential"] and not design.cells[cell]["gate"] and "_ASAP7_75t_" in cell]
    groups = collections.defaultdict(list)
    for name in flops:
        groups[base_name(name)].append(name)
    leaf_share = collections.Counter()
    for name in flops:
        net = design.instances[name][1].get("CLK")
        driver = design.driver.get(net, (None, None))[0]
        if driver and kind_of(design, driver) == "clock tree":
            sinks = len(design.loads[net])
            leaf_share[name] = design.rows[driver]["total"] * 1e3 / sinks if sinks else 0.0
    table = {}
    for group, names in groups.items():
        power = sum(design.rows[name]["total"] for name in names) * 1e3
        internal = sum(design.rows[name]["internal"] for name in names) * 1e3
        sources = collections.Counter(design.clock_source(name)[0] for name in names)
        rates = [load_rate(design, name) for name in names]
        known = [(low, high) for low, high, _ in rates if low is not None]
        kinds = collections.defaultdict(list)
        for _, _, reason in rates:
            if reason:
                numbers = [int(number) for number in re.findall(r"\b\d+\b", reason)]
                kinds[re.sub(r"\b\d+\b", "N", reason)].append(numbers[0] if len(numbers) == 1 else None)
        reasons = []
        for kind, numbers in sorted(kinds.items()):
            counted = [number for number in numbers if number is not None]
            text = kind.replace("N", f"{min(counted)} to {max(counted)}" if counted and min(counted) != max(counted) else str(counted[0])) if counted else kind
            reasons.append(f"{text} ({len(numbers)} bit{'' if len(numbers) == 1 else 's'})")
        toggles = [design.toggles(name, "QN") if "QN" in design.instances[name][1] else design.toggles(name, "Q") for name in names]
        seen = [value for value in toggles if value is not None]
        table[group] = {
            "width": len(names),
            "power": power,
            "internal": internal,
            "leaf": sum(leaf_share[name] for name in names),
            "sources": sources,
            "rate": (min(low for low, _ in known), max(high for _, high in known),
                     sum(low for low, _ in known) / len(known), sum(high for _, high in known) / len(known)) if known else None,
            "known": len(known),
            "reasons": reasons,
            "toggle": sum(seen) / len(seen) if seen else None,
            "enables": {source: design.duty(design.instances[source][1].get("ENA", ""))[0]
                        for source in sources if source in design.instances},
        }
    return table


def memories(design):
    listed = []
    for name, row in design.rows.items():
        if "_ASAP7_75t_" in row["cell"] or physical_pattern.match(row["cell"]) or row["total"] == 0:
            continue
        enables = {}
        for key, (density, duty) in design.activity.items():
            if key.startswith(name + ".") and re.fullmatch(r"(ce|we|wen|ren|re)(_in)?", key[len(name) + 1:]):
                enables[key[len(name) + 1:]] = (duty, density / design.frequency)
        listed.append((name, row["cell"], row["total"] * 1e3, enables))
    return listed


# printing

def table(header, rows):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in text) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(text[0], widths)).rstrip(), rule]
    for row in text[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def milliwatts(value):
    return f"{value:.3f}"


def rate_text(entry):
    if entry["rate"] is None:
        return "unknown"
    low, high, mean_low, mean_high = entry["rate"]
    if entry["known"] < entry["width"]:
        prefix = f"{entry['known']}/{entry['width']} bits: "
    else:
        prefix = ""
    if abs(mean_high - mean_low) < 5e-5:
        text = f"{mean_low:.4f}"
    else:
        text = f"{mean_low:.4f} to {mean_high:.4f}"
    if high - low > 5e-5 and abs(mean_high - mean_low) < 5e-5:
        text += f" (bits {low:.4f} to {high:.4f})"
    return prefix + text


def gate_text(entry):
    sources = entry["sources"]
    if len(sources) == 1:
        source = next(iter(sources))
        if source == "root":
            return "no"
        if source not in entry["enables"]:
            return source
        duty = entry["enables"][source]
        return f"{source} (enable {'unknown' if duty is None else f'{duty:.4f}'})"
    gated = sum(count for source, count in sources.items() if source != "root")
    return f"{gated} of {entry['width']} gated"


def is_gated(entry):
    return all(source != "root" for source in entry["sources"])


def candidates(groups, rate_limit, width_limit):
    chosen = []
    for group, entry in groups.items():
        if entry["width"] < width_limit or entry["rate"] is None or entry["known"] < entry["width"]:
            continue
        if any(source != "root" for source in entry["sources"]):
            continue
        if entry["rate"][3] >= rate_limit:
            continue
        stopped = 1 - entry["rate"][3]
        chosen.append((group, entry, stopped * entry["internal"], stopped * entry["leaf"]))
    return sorted(chosen, key=lambda item: -(item[2] + item[3]))


def report(design, after, options, tsv):
    print(f"{design.name}: {design.run}")
    print(f"workload {design.figures.get('workload_ns', 0):.1f} ns, clk {design.frequency / 1e9:.4f} GHz in the activity")
    print()
    views = [(design, breakdown(design))]
    if after:
        views.append((after, breakdown(after)))

    header = ["Class"] + [("mW" if len(views) == 1 else view[0].run.name + " mW") for view in views]
    if len(views) == 2:
        header.append("change")
    rows = []
    labels = [("clock network", "clock"), ("sequential", "sequential"), ("combinational", "combinational"), ("macro", "macro")]
    for label, key in labels:
        values = [view[1]["classes"][key] for view in views]
        rows.append([label] + [milliwatts(value) for value in values] + ([milliwatts(values[1] - values[0])] if len(values) == 2 else []))
    for label, key in (("power_mw", "power"), ("leakage (in the classes)", "leakage"),
                       ("power table (instances)", "instances"), ("fixed macro figures", "fixed"),
                       ("own logic, power_mw less macro_power_mw", "own_logic")):
        values = [view[1][key] for view in views]
        rows.append([label] + [milliwatts(value) for value in values] + ([milliwatts(values[1] - values[0])] if len(values) == 2 else []))
    print("Power by class")
    print()
    print(table(header, rows))
    print()
    for view, summary in views:
        memory_text = ", ".join(f"{cell} {value:.3f} mW" for cell, value in sorted(summary["liberty_macros"].items()))
        print(f"{view.name} ({view.run.name}): the macro class holds the memories' own Liberty power ({memory_text}) "
              f"and {summary['fixed']:.3f} mW of fixed figures"
              + (f", with {len(summary['blocks'])} hardened blocks ({', '.join(sorted(summary['blocks']))}) counted at their own runs" if summary["blocks"] else "")
              + f". power_mw is the power table's {summary['instances']:.3f} mW plus the fixed figures, so power_mw less macro_power_mw "
              f"({summary['own_logic']:.3f} mW) leaves the memories' Liberty power out.")
        for kind in classes:
            tsv.append((view.name, view.run.name, "class", kind, "mW", summary["classes"][kind]))
        for key in ("power", "leakage", "instances", "fixed", "own_logic"):
            tsv.append((view.name, view.run.name, "class", key, "mW", summary[key]))
    print()

    tables = [units(view, summary["blocks"]) for view, summary in views]
    print("Power by unit (mW)")
    print()
    names = sorted(set().union(*tables), key=lambda unit: -tables[0].get(unit, collections.Counter()).total())
    header = ["Unit"] + list(columns) + ["total"] + (["after", "change"] if after else [])
    rows = []
    for unit in names:
        first = tables[0].get(unit, collections.Counter())
        row = [unit] + [milliwatts(first[column]) for column in columns] + [milliwatts(first.total())]
        if after:
            second = tables[1].get(unit, collections.Counter())
            row += [milliwatts(second.total()), milliwatts(second.total() - first.total())]
        rows.append(row)
        for column in columns:
            tsv.append((design.name, design.run.name, "unit", unit, column, first[column]))
    totals = [sum((table.get(unit, collections.Counter()) for unit in names), collections.Counter()) for table in tables]
    rows.append(["total"] + [milliwatts(totals[0][column]) for column in columns] + [milliwatts(totals[0].total())]
                + ([milliwatts(totals[1].total()), milliwatts(totals[1].total() - totals[0].total())] if after else []))
    print(table(header, rows))
    print()

    groups = registers(design)
    later = registers(after) if after else {}
    order = sorted(groups, key=lambda group: -groups[group]["power"])
    shown = order[:options.groups]
    for pattern in options.include:
        shown += [group for group in order if re.search(pattern, group) and group not in shown]
    if missing := [pattern for pattern in options.include if not any(re.search(pattern, group) for group in groups)]:
        raise Fail(f"{design.name}: no register group matches {', '.join(missing)}")
    print(f"Register groups, the {options.groups} of most power and those asked for ({len(groups)} groups, {sum(entry['width'] for entry in groups.values())} flops)")
    print()
    header = ["Register", "Width", "mW", "Gated", "Load rate", "Q toggles per cycle"] + (["after mW"] if after else [])
    rows = []
    for group in shown:
        entry = groups[group]
        toggle = "unknown" if entry["toggle"] is None else f"{entry['toggle']:.4f}"
        row = [group, entry["width"], milliwatts(entry["power"]), gate_text(entry), rate_text(entry), toggle]
        if after:
            row.append(milliwatts(later[group]["power"]) if group in later else "absent")
        rows.append(row)
    print(table(header, rows))
    print()
    faster = [group for group in shown if groups[group]["rate"] and groups[group]["toggle"] is not None
              and groups[group]["toggle"] > groups[group]["rate"][3] + 1e-3]
    if faster:
        raise Fail(f"{design.name}: Q toggles more often than the register loads in {', '.join(faster)}")
    unknown = [(group, groups[group]) for group in shown if groups[group]["reasons"]]
    if unknown:
        print("Load rates not derived:")
        for group, entry in unknown:
            print(f"  {group}: {'; '.join(entry['reasons'])}")
        print()
    for group, entry in groups.items():
        low_high = entry["rate"]
        tsv.append((design.name, design.run.name, "register", group, "width", entry["width"]))
        tsv.append((design.name, design.run.name, "register", group, "mW", entry["power"]))
        tsv.append((design.name, design.run.name, "register", group, "gated", gate_text(entry)))
        tsv.append((design.name, design.run.name, "register", group, "load_rate", rate_text(entry)))
        if low_high:
            tsv.append((design.name, design.run.name, "register", group, "load_rate_low", low_high[2]))
            tsv.append((design.name, design.run.name, "register", group, "load_rate_high", low_high[3]))
        tsv.append((design.name, design.run.name, "register", group, "toggles", "unknown" if entry["toggle"] is None else entry["toggle"]))
        if entry["reasons"]:
            tsv.append((design.name, design.run.name, "register", group, "unknown_because", "; ".join(entry["reasons"])))

    gate_power = [design.rows[name]["total"] * 1e3 for name in design.rows if kind_of(design, name) == "clock gates"]
    chosen = candidates(groups, options.rate, options.width)
    print(f"Gating candidates: clocked every cycle, loading in under {options.rate:.0%} of cycles, {options.width} bits or more")
    print()
    rows = []
    for group, entry, flop_saving, tree_saving in chosen:
        rows.append([group, entry["width"], rate_text(entry), milliwatts(entry["power"]),
                     milliwatts(flop_saving), milliwatts(tree_saving), milliwatts(flop_saving + tree_saving)])
        tsv.append((design.name, design.run.name, "candidate", group, "saving_mW", flop_saving + tree_saving))
    print(table(["Register", "Width", "Load rate", "mW", "Flops (estimate)", "Leaf tree (estimate)", "Saving (estimate)"], rows))
    print()
    total = sum(item[2] + item[3] for item in chosen)
    print(f"The estimate takes each flop's internal power, which is mostly its clock pin when it rarely loads, and its share of the "
          f"leaf buffer that drives it (the buffer's power over its sinks), times the share of cycles in which it does not load. "
          f"It leaves out the new gate's own power"
          + (f" (the {len(gate_power)} gates here average {1e3 * sum(gate_power) / len(gate_power):.2f} uW)" if gate_power else "")
          + f" and any change in the tree. Sum over the candidates: {total:.3f} mW.")
    print()

    print("Memories")
    print()
    rows = []
    for name, cell, power, enables in memories(design):
        text = ", ".join(f"{pin} duty {duty:.4f}, {toggles:.4f} toggles per cycle" for pin, (duty, toggles) in sorted(enables.items())) or "no enable activity"
        rows.append([name, cell, milliwatts(power), text])
        tsv.append((design.name, design.run.name, "memory", name, "liberty_mW", power))
        for pin, (duty, toggles) in enables.items():
            tsv.append((design.name, design.run.name, "memory", name, f"{pin}_duty", duty))
    print(table(["Instance", "Macro", "Liberty mW", "Enables in the workload"], rows))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=pathlib.Path)
    parser.add_argument("after", type=pathlib.Path, nargs="?")
    parser.add_argument("--tsv", type=pathlib.Path)
    parser.add_argument("--groups", type=int, default=25)
    parser.add_argument("--include", action="append", default=[], help="regular expression of register groups to show as well")
    parser.add_argument("--rate", type=float, default=0.10)
    parser.add_argument("--width", type=int, default=8)
    options = parser.parse_args()
    try:
        design = Design(options.run)
        after = Design(options.after) if options.after else None
        rows = []
        report(design, after, options, rows)
    except (Fail, OSError, json.JSONDecodeError) as error:
        print(f"power breakdown: FAIL, {error}")
        return 1
    if options.tsv:
        with open(options.tsv, "w") as output:
            output.write("level\trun\ttable\tname\tfield\tvalue\n")
            for row in rows:
                output.write("\t".join(str(value) for value in row) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
