#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import os
import random
import re
import subprocess
import sys

# NETLIST READER
# Yosys and OpenROAD both write one flat module with named pin connections, bus ports and concatenations on macros.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\S", re.S)
CELL_CLASS = re.compile(r"^(\w+?)x(\d+)?(p\d+)?f?_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
TRANSPARENT = re.compile(r"^(BUF|HB\d)$")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_net(stream, position):
    token = stream[position]
    if token.startswith("\\"):
        return unescape(token), position + 1
    if position + 3 < len(stream) and stream[position + 1] == "[" and stream[position + 3] == "]":
        return f"{token}[{stream[position + 2]}]", position + 4
    return token, position + 1


class Netlist:
    def __init__(self, path, directions):
        with open(path) as handle:
            text = handle.read()
        stream = [token for token in (match.group(0) for match in TOKEN.finditer(text))
                  if not token.startswith(("//", "/*"))]
        self.masters = {}
        self.sources = {}
        attributes = []
        self.pins = {}
        self.inputs = {}
        self.outputs = set()
        position = 0
        while position < len(stream):
            token = stream[position]
            if token == "module":
                while stream[position] != ";":
                    position += 1
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                kind = token
                position += 1
                width = None
                if stream[position] == "[":
                    width = (int(stream[position + 1]), int(stream[position + 3]))
                    position += 5
                names = []
                while stream[position] != ";":
                    if stream[position] != ",":
                        names.append(unescape(stream[position]))
                    position += 1
                position += 1
                if kind == "wire":
                    continue
                for name in names:
                    bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                    for bit in bits:
                        if kind == "input":
                            self.inputs[bit] = True
                        else:
                            self.outputs.add(bit)
            elif token == "assign":
                raise SystemExit(f"cones.py: {path} has an assign, which this reader does not take")
            elif token == "endmodule":
                position += 1
            elif token.startswith("(*"):
                attributes.append(token)
                position += 1
            else:
                master, instance = token, unescape(stream[position + 1])
                position += 3
                pins = {}
                while stream[position] != ")":
                    if stream[position] == ",":
                        position += 1
                        continue
                    pin = stream[position + 1]
                    position += 3
                    if stream[position] == ")":
                        position += 1
                        continue
                    if stream[position] == "{":
                        nets = []
                        position += 1
                        while stream[position] != "}":
                            if stream[position] == ",":
                                position += 1
                                continue
                            net, position = read_net(stream, position)
                            nets.append(net)
                        position += 1
                        for bit, net in enumerate(reversed(nets)):
                            pins[f"{pin}[{bit}]"] = net
                    else:
                        net, position = read_net(stream, position)
                        pins[pin] = net
                    position += 1
                position += 2
                self.masters[instance] = master
                self.pins[instance] = pins
                source = re.search(r'src = "([^":]*)', " ".join(attributes))
                self.sources[instance] = source.group(1).split("/")[-1] if source else ""
                attributes = []

        self.driver = {}
        for instance, pins in self.pins.items():
            outputs = directions.get(self.masters[instance])
            if outputs is None:
                raise SystemExit(f"cones.py: no LEF for {self.masters[instance]}")
            for pin, net in pins.items():
                if outputs.get(pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)

        # Synthesis leaves a few registers without a name. They are numbered in the order of the netlist within
        # their source file, and the numbering is checked against their fanout below.
        self.canonical = {}
        counts = collections.Counter()
        for instance in self.masters:
            if self.kind(instance) == "gate" or self.kind(instance) == "transparent":
                continue
            if re.fullmatch(r"_\d+_", instance):
                source = self.sources[instance]
                self.canonical[instance] = f"unnamed {source} {counts[source]}"
                counts[source] += 1
            else:
                self.canonical[instance] = register_name(instance)

    def kind(self, instance):
        master = self.masters[instance]
        match = CELL_CLASS.match(master)
        if not match:
            return "macro"
        if SEQUENTIAL.match(match.group(1)):
            return "sequential"
        return "transparent" if TRANSPARENT.match(match.group(1)) else "gate"


def cell_class(master):
    match = CELL_CLASS.match(master)
    return match.group(1) if match else master


def read_directions(patterns):
    directions = {}
    for pattern in patterns:
        for path in glob.glob(pattern):
            macro = None
            pin = None
            for line in open(path):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# Registers keep their names from one synthesis to the next, but the suffix that names the inferred flop kind may
# change with their logic.
def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


# STRUCTURE
# Each net gets a number that stands for its structure: the cell class, the pin and the numbers of the input nets,
# down to ports, constants and the outputs of registers, clock gates and macros. Buffers pass their input's number on.
class Structure:
    def __init__(self, netlist, table):
        self.netlist = netlist
        self.table = table
        self.number = {}

    def of(self, net):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.number:
                pending.pop()
                continue
            key, missing = self.key(current)
            if missing:
                pending.extend(missing)
                continue
            pending.pop()
            if key[0] == "same":
                self.number[current] = key[1]
            else:
                self.number[current] = self.table.setdefault(key, len(self.table))
        return self.number[net]

    def key(self, net):
        netlist = self.netlist
        if re.fullmatch(r"\d+'[bB][01]", net):
            return ("constant", net[-1]), []
        if net in netlist.inputs:
            return ("port", net), []
        if net not in netlist.driver:
            return ("undriven",), []
        instance, pin = netlist.driver[net]
        kind = netlist.kind(instance)
        if kind in ("sequential", "macro"):
            return ("source", netlist.canonical[instance], pin), []
        inputs = sorted((name, value) for name, value in netlist.pins[instance].items() if name != pin)
        missing = [value for name, value in inputs if value not in self.number]
        if missing:
            return None, missing
        if kind == "transparent":
            return ("same", self.number[inputs[0][1]]), []
        numbers = tuple((name, self.number[value]) for name, value in inputs)
        return (cell_class(netlist.masters[instance]), pin, numbers), []


def fanout(netlist, instance):
    loads = collections.defaultdict(list)
    if not hasattr(netlist, "loads"):
        netlist.loads = collections.defaultdict(list)
        for name, pins in netlist.pins.items():
            for pin, net in pins.items():
                if (name, pin) != netlist.driver.get(net):
                    netlist.loads[net].append(name)
    found = set()
    seen = set()
    pending = [net for pin, net in netlist.pins[instance].items() if (instance, pin) == netlist.driver.get(net)]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name in netlist.loads[net]:
            if netlist.kind(name) in ("sequential", "macro"):
                if not name.startswith("_"):
                    found.add(netlist.canonical[name])
            else:
                pending.extend(value for pin, value in netlist.pins[name].items()
                               if (name, pin) == netlist.driver.get(value))
    return found


def read_functions(patterns):
    functions = {}
    for pattern in patterns:
        for path in glob.glob(pattern):
            cell = pin = None
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                for line in handle:
                    match = re.match(r"\s*cell\s*\(\s*\"?(\w+)", line)
                    if match:
                        cell = match.group(1)
                        continue
                    match = re.match(r"\s*pin\s*\(\s*\"?(\w+)", line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                    if match and cell and pin:
                        functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


# Liberty gives every function of the kit's logic cells as a sum of products of pins and their complements.
def cover(function, inputs):
    function = function.replace(" ", "")
    if function in ("0", "1"):
        return [] if function == "0" else ["-" * len(inputs) + " 1" if inputs else "1"]
    rows = []
    for term in function.split("+"):
        row = ["-"] * len(inputs)
        for literal in term.strip("()").split("*"):
            literal = literal.strip("()")
            name = literal.lstrip("!")
            row[inputs.index(name)] = "0" if literal.startswith("!") else "1"
        rows.append("".join(row) + " 1")
    return rows


# PROOF
# Endpoints whose cones differ in structure are compared by function: both cones go into one miter over the same
# sources, and ABC's SAT sweep (fraig) proves which output pairs are equal. An output that it does not prove constant
# zero counts as changed.
def prove_equal(before, after, pairs, functions, work, fixed=(), substitute=None):
    names = {}
    substitute = substitute or {}

    def node(netlist, prefix, net):
        if re.fullmatch(r"\d+'[bB][01]", net):
            return "const" + net[-1]
        if netlist is before and net in substitute:
            return f"substitute_{net}"
        if net in netlist.inputs:
            key = ("port", net)
        elif net not in netlist.driver:
            key = ("undriven",)
        else:
            instance, pin = netlist.driver[net]
            if netlist.kind(instance) in ("sequential", "macro"):
                key = ("source", netlist.canonical[instance], pin)
            else:
                return f"{prefix}_{net}"
        if key in fixed:
            return "const1"
        if key not in names:
            names[key] = f"leaf{len(names)}"
        return names[key]

    lines = []
    done = set()

    def emit(netlist, prefix, net):
        pending = [net]
        while pending:
            current = pending.pop()
            name = node(netlist, prefix, current)
            if name.startswith("substitute_") and name not in done:
                done.add(name)
                replacement, inverted = substitute[current]
                lines.append(f".names {node(after, 'new', replacement)} {name}")
                lines.append("0 1" if inverted else "1 1")
                emit(after, "new", replacement)
                continue
            if not name.startswith(prefix) or name in done:
                continue
            done.add(name)
            instance, pin = netlist.driver[current]
            inputs = sorted(name for name in netlist.pins[instance] if name != pin)
            master = netlist.masters[instance]
            nodes = [node(netlist, prefix, netlist.pins[instance][name]) for name in inputs]
            if netlist.kind(instance) == "transparent":
                rows = ["1 1"]
            else:
                rows = cover(functions[master][pin], inputs)
            lines.append(".names " + " ".join(nodes + [name]))
            lines.extend(rows)
            pending.extend(netlist.pins[instance][name] for name in inputs)

    outputs = []
    for index, (old_net, new_net, inverted) in enumerate(pairs):
        emit(before, "old", old_net)
        emit(after, "new", new_net)
        outputs.append(f"miter{index}")
        lines.append(f".names {node(before, 'old', old_net)} {node(after, 'new', new_net)} miter{index}")
        lines.extend(["00 1", "11 1"] if inverted else ["10 1", "01 1"])
    path = os.path.join(work, "miter.blif")
    with open(path, "w") as handle:
        handle.write(".model miter\n.inputs " + " ".join(sorted(set(names.values()))) + "\n")
        handle.write(".outputs " + " ".join(outputs) + "\n")
        handle.write(".names const0\n.names const1\n1\n")
        handle.write("\n".join(lines) + "\n.end\n")
    result = os.path.join(work, "swept.blif")
    subprocess.run(["yosys-abc", "-c", f"read_blif {path}; strash; fraig -C 5000; write_blif {result}"],
                   check=True, stdout=open(os.path.join(work, "abc.log"), "w"), stderr=subprocess.STDOUT)
    # ABC writes a constant output as a cover without rows, and an output equal to another as a buffer of it.
    text = open(result).read().replace("\\\n", "")
    covers = {}
    current = None
    for line in text.split("\n"):
        if line.startswith(".names"):
            signals = line.split()[1:]
            current = signals[-1]
            covers[current] = (signals[:-1], [])
        elif line.startswith("."):
            current = None
        elif current is not None and line.strip():
            covers[current][1].append(line.split())
    constant = {}

    def settle(signal):
        pending = [signal]
        while pending:
            name = pending[-1]
            if name in constant or name not in covers:
                constant.setdefault(name, None)
                pending.pop()
                continue
            inputs, rows = covers[name]
            missing = [other for other in inputs if other not in constant]
            if missing:
                pending.extend(missing)
                continue
            pending.pop()
            if not inputs:
                constant[name] = int(rows[0][-1]) if rows else 0
            elif len(inputs) == 1 and rows in ([["1", "1"]], [["0", "0"]]):
                constant[name] = constant[inputs[0]]
            elif len(inputs) == 1 and rows in ([["0", "1"]], [["1", "0"]]) and constant[inputs[0]] is not None:
                constant[name] = 1 - constant[inputs[0]]
            else:
                constant[name] = None
        return constant[signal]

    return {index for index in range(len(pairs)) if settle(f"miter{index}") == 0}


# SIMULATION
# Random words on the sources give each net a signature. Nets of the new cones whose signature a net of the layout
# shares are candidates for the proof, so that a new cone takes what the layout already computes.
def simulate(netlist, functions, leaves, width):
    value = {}
    full = (1 << width) - 1
    quarter = width // 4
    generator = random.Random(7)
    bases = [random.Random(11 + part).getrandbits(quarter) for part in range(3)]

    # A quarter of the words is uniform. In each other quarter every source takes one common bit, flipped at a
    # sixteenth, a 256th or a 4096th of the places, so that comparators and wide gates see both values too.
    def leaf(key):
        if key not in leaves:
            word = generator.getrandbits(quarter)
            for part, rounds in enumerate((3, 7, 11)):
                flips = generator.getrandbits(quarter)
                for _ in range(rounds):
                    flips &= generator.getrandbits(quarter)
                word |= (bases[part] ^ flips) << (quarter * (part + 1))
            leaves[key] = word
        return leaves[key]

    for start in list(netlist.driver) + list(netlist.inputs):
        pending = [start]
        while pending:
            net = pending[-1]
            if net in value:
                pending.pop()
                continue
            if net in netlist.inputs:
                value[net] = leaf(("port", net))
                pending.pop()
                continue
            instance, pin = netlist.driver[net]
            if netlist.kind(instance) in ("sequential", "macro"):
                value[net] = leaf(("source", netlist.canonical[instance], pin))
                pending.pop()
                continue
            inputs = sorted(name for name in netlist.pins[instance] if name != pin)
            nets = [netlist.pins[instance][name] for name in inputs]
            missing = [other for other in nets if other not in value and not re.fullmatch(r"\d+'[bB][01]", other)
                       and (other in netlist.driver or other in netlist.inputs)]
            if missing:
                pending.extend(missing)
                continue
            pending.pop()
            words = []
            for other in nets:
                if re.fullmatch(r"\d+'[bB][01]", other):
                    words.append(full if other.endswith("1") else 0)
                else:
                    words.append(value.get(other, 0))
            if netlist.kind(instance) == "transparent":
                value[net] = words[0]
                continue
            result = 0
            for row in cover(functions[netlist.masters[instance]][pin], inputs):
                term = full
                for bit, word in zip(row.split()[0] if inputs else "", words):
                    if bit == "1":
                        term &= word
                    elif bit == "0":
                        term &= full ^ word
                result |= term
            value[net] = result
    return value


# TOPOLOGY
def loads_of(netlist):
    loads = collections.defaultdict(list)
    for instance, pins in netlist.pins.items():
        for pin, net in pins.items():
            if (instance, pin) != netlist.driver.get(net):
                loads[net].append((instance, pin))
    return loads


def fanout_gates(netlist, loads, nets):
    found = {}
    pending = list(nets)
    while pending:
        net = pending.pop()
        for instance, pin in loads[net]:
            if instance in found or netlist.kind(instance) in ("sequential", "macro"):
                continue
            found[instance] = True
            pending.extend(value for name, value in netlist.pins[instance].items()
                           if (instance, name) == netlist.driver.get(value))
    return found


def fanout_endpoints(netlist, loads, nets):
    gates = fanout_gates(netlist, loads, nets)
    found = set()
    for net in list(nets) + [value for instance in gates for name, value in netlist.pins[instance].items()
                             if (instance, name) == netlist.driver.get(value)]:
        for instance, pin in loads[net]:
            if netlist.kind(instance) in ("sequential", "macro"):
                found.add((netlist.canonical[instance], pin))
        if net in netlist.outputs:
            found.add(("port", net))
    return found


def levels_of(netlist):
    level = {}
    for start in netlist.pins:
        if start in level or netlist.kind(start) in ("sequential", "macro"):
            continue
        pending = [start]
        while pending:
            instance = pending[-1]
            if instance in level:
                pending.pop()
                continue
            fanins = []
            for pin, net in netlist.pins[instance].items():
                driver = netlist.driver.get(net)
                if driver and driver[0] != instance and netlist.kind(driver[0]) not in ("sequential", "macro"):
                    fanins.append(driver[0])
            missing = [other for other in fanins if other not in level]
            if missing:
                pending.extend(missing)
                continue
            pending.pop()
            level[instance] = 1 + max((level[other] for other in fanins), default=0)
    return level


def evaluate(netlist, functions, instance, values, full):
    pins = netlist.pins[instance]
    results = {}
    outputs = [pin for pin, net in pins.items() if (instance, pin) == netlist.driver.get(net)]
    inputs = sorted(pin for pin in pins if pin not in outputs)
    words = []
    for pin in inputs:
        net = pins[pin]
        if re.fullmatch(r"\d+'[bB][01]", net):
            words.append(full if net.endswith("1") else 0)
        else:
            words.append(values.get(net, 0))
    for output in outputs:
        if netlist.kind(instance) == "transparent":
            results[pins[output]] = words[0]
            continue
        result = 0
        for row in cover(functions[netlist.masters[instance]][output], inputs):
            term = full
            for bit, word in zip(row.split()[0] if inputs else "", words):
                if bit == "1":
                    term &= word
                elif bit == "0":
                    term &= full ^ word
            result |= term
        results[pins[output]] = result
    return results


def endpoints(netlist):
    found = {}
    for instance, pins in netlist.pins.items():
        if netlist.kind(instance) not in ("sequential", "macro"):
            continue
        for pin, net in pins.items():
            if (instance, pin) != netlist.driver.get(net):
                found[(netlist.canonical[instance], pin)] = (instance, net)
    for port in netlist.outputs:
        found[("port", port)] = (None, port)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="netlist of the release's synthesis")
    parser.add_argument("--after", required=True, help="netlist of the patched RTL's synthesis")
    parser.add_argument("--layout", required=True, help="netlist written from the release's final database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", required=True, help="Tcl file that the layout stage reads")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    before = Netlist(arguments.before, directions)
    after = Netlist(arguments.after, directions)
    layout = Netlist(arguments.layout, directions)
    table = {}
    old = Structure(before, table)
    new = Structure(after, table)
    for net in list(before.driver) + list(before.inputs):
        old.of(net)

    # A structure of the release's netlist can be taken from the layout at the output of a cell that kept its name
    # and its class, since repair keeps the function of every cell that it leaves in place.
    available = {}
    for net, number in old.number.items():
        if number in available or net not in before.driver:
            continue
        instance, pin = before.driver[net]
        if before.kind(instance) != "gate" or instance not in layout.masters:
            continue
        if cell_class(layout.masters[instance]) == cell_class(before.masters[instance]):
            available[number] = ("pin", instance, pin)
    layout_registers = {before.canonical[name]: name for name in before.canonical if name in layout.masters}
    for name in before.canonical:
        if name.startswith("_") and before.canonical[name] in after.canonical.values():
            mine = fanout(before, name)
            theirs = fanout(after, next(other for other, canonical in after.canonical.items()
                                        if canonical == before.canonical[name]))
            if mine != theirs:
                raise SystemExit(f"cones.py: unnamed register {name} ({before.canonical[name]}) drives other"
                                 " registers in the two netlists")

    old_endpoints = endpoints(before)
    new_endpoints = endpoints(after)
    differ = []
    created = []
    for key, (instance, net) in sorted(new_endpoints.items()):
        if key in old_endpoints:
            if old.of(old_endpoints[key][1]) != new.of(net):
                differ.append((key, instance, net))
        else:
            created.append((key, instance, net))
    functions = read_functions(arguments.liberty)
    leaves = {}
    old_values = simulate(before, functions, leaves, 1024)
    new_values = simulate(after, functions, leaves, 1024)
    by_value = {}
    full = (1 << 1024) - 1
    for net, word in old_values.items():
        if net not in before.driver:
            continue
        instance, pin = before.driver[net]
        if before.kind(instance) == "gate" and old.of(net) in available:
            for key, inverted in ((word, False), (full ^ word, True)):
                if len(by_value.setdefault(key, [])) < 4:
                    by_value[key].append((net, inverted))
    candidates = []
    seen = set()
    pending = [net for key, instance, net in differ + created]
    while pending:
        net = pending.pop()
        if net in seen or net not in after.driver:
            continue
        seen.add(net)
        instance, pin = after.driver[net]
        if after.kind(instance) in ("sequential", "macro"):
            continue
        if new.of(net) not in available and new_values.get(net) in by_value:
            candidates.extend((old_net, net, inverted) for old_net, inverted in by_value[new_values[net]])
        pending.extend(value for name, value in after.pins[instance].items() if name != pin)
    pairs = [(old_endpoints[key][1], net, False) for key, instance, net in differ] + candidates
    proven = prove_equal(before, after, pairs, functions, arguments.work)
    changed = [entry for index, entry in enumerate(differ) if index not in proven]
    functional = {}
    for index, (old_net, new_net, inverted) in enumerate(candidates):
        if index + len(differ) in proven and new.of(new_net) not in functional:
            functional[new.of(new_net)] = (available[old.of(old_net)], inverted)
    # RECTIFICATION
    # With the new registers at their reset value the patched design must act as the release did. A net of the new
    # netlist that depends on a new register, and that equals a net of the layout once the new registers are held
    # at reset, can therefore take that net's place: its loads move to the new net and the release's logic above it
    # is kept. Each such substitution is screened by simulation, kept only if it breaks no endpoint that the RTL
    # change leaves alone, and the whole set is proven at the end. What it does not mend gets a copy of its cone.
    new_sources = {("source", after.canonical[name], pin) for name in after.canonical
                   if after.canonical[name] not in before.canonical.values()
                   for pin, net in after.pins[name].items() if (name, pin) == after.driver.get(net)}
    reset_leaves = dict(leaves)
    for key in new_sources:
        reset_leaves[key] = full
    reset_values = simulate(after, functions, reset_leaves, 1024)
    new_loads = loads_of(after)
    old_loads = loads_of(before)
    new_source_nets = [net for net, (instance, pin) in after.driver.items()
                       if ("source", after.canonical.get(instance), pin) in new_sources]
    dependent = set(new_source_nets)
    for instance in fanout_gates(after, new_loads, new_source_nets):
        dependent.update(net for pin, net in after.pins[instance].items()
                         if (instance, pin) == after.driver.get(net))
    levels = levels_of(after)
    points = []
    for net in dependent:
        if net not in after.driver or after.kind(after.driver[net][0]) != "gate":
            continue
        for old_net, inverted in by_value.get(reset_values[net], []):
            points.append((old_net, net, inverted))
    points.sort(key=lambda point: (levels[after.driver[point[1]][0]], point[1], point[0]))
    held = prove_equal(before, after, points, functions, arguments.work, fixed=new_sources)
    points = [point for index, point in enumerate(points) if index in held]

    changed_keys = {key for key, instance, net in changed}
    old_levels = levels_of(before)
    current = dict(old_values)
    substitutions = {}
    mended = set()
    for old_net, new_net, inverted in points:
        if old_net in substitutions or new_net in [value[0] for value in substitutions.values()]:
            continue
        keys = [key for key in fanout_endpoints(before, old_loads, [old_net]) if key in new_endpoints]
        if not any(key in changed_keys for key in keys):
            continue
        trial = {old_net: new_values[new_net] ^ (full if inverted else 0)}
        for instance in sorted(fanout_gates(before, old_loads, [old_net]), key=old_levels.get):
            trial.update(evaluate(before, functions, instance, collections.ChainMap(trial, current), full))
        broken = 0
        gained = set()
        for key in keys:
            now = trial.get(old_endpoints[key][1], current.get(old_endpoints[key][1])) == \
                new_values.get(new_endpoints[key][1])
            if key not in changed_keys:
                broken += not now
            elif now and key not in mended:
                gained.add(key)
        if broken or not gained:
            continue
        substitutions[old_net] = (new_net, inverted)
        mended.update(gained)
        current.update(trial)

    checked = sorted({key for key in fanout_endpoints(before, old_loads, substitutions) if key in new_endpoints}
                     | changed_keys)
    settled = prove_equal(before, after, [(old_endpoints[key][1], new_endpoints[key][1], False) for key in checked],
                          functions, arguments.work, substitute=substitutions)
    changed = [(key, new_endpoints[key][0], new_endpoints[key][1]) for index, key in enumerate(checked)
               if index not in settled]

    # The release's logic above a substituted net now carries the new function, so none of it is taken for a cone.
    above = fanout_gates(before, old_loads, substitutions)
    for number, ref in list(available.items()):
        if ref[0] == "pin" and ref[1] in above:
            del available[number]
    for number, (ref, inverted) in list(functional.items()):
        if ref[0] == "pin" and ref[1] in above:
            del functional[number]

    removed = sorted({old_endpoints[key][0] for key in old_endpoints if key not in new_endpoints and key[0] != "port"})
    new_registers = sorted({instance for key, instance, net in created if instance is not None})
    for name in new_registers:
        if after.kind(name) != "sequential" or not after.masters[name].startswith("DFFHQN"):
            raise SystemExit(f"cones.py: new instance {name} ({after.masters[name]}) is not a plain flop")
    if removed:
        raise SystemExit(f"cones.py: registers or macros left out of the new netlist: {' '.join(removed)}")

    # CONE COPY
    gates = []
    refs = {}

    def realize(net):
        pending = [net]
        while pending:
            current = pending[-1]
            number = new.of(current)
            if number in refs:
                pending.pop()
                continue
            driver = after.driver.get(current)
            if number in available:
                refs[number] = available[number]
            elif number in functional:
                ref, inverted = functional[number]
                if inverted:
                    name = f"eco1_cell_{len(gates)}"
                    gates.append((name, "INVx1_ASAP7_75t_L", "Y", [("A", ref)]))
                    ref = ("net", f"eco1_net_{len(gates) - 1}")
                refs[number] = ref
            elif current in after.inputs:
                refs[number] = ("port", current)
            elif re.fullmatch(r"\d+'[bB][01]", current) or driver is None:
                raise SystemExit(f"cones.py: {current} is a constant or undriven in a changed cone")
            elif after.kind(driver[0]) in ("sequential", "macro"):
                instance, pin = driver
                name = layout_registers.get(after.canonical[instance])
                refs[number] = ("pin", name, pin) if name else ("register", instance, pin)
            else:
                instance, pin = driver
                inputs = [(name, value) for name, value in after.pins[instance].items() if name != pin]
                missing = [value for name, value in inputs if new.of(value) not in refs]
                if missing:
                    pending.extend(missing)
                    continue
                if after.kind(instance) == "transparent":
                    refs[number] = refs[new.of(inputs[0][1])]
                else:
                    name = f"eco1_cell_{len(gates)}"
                    gates.append((name, after.masters[instance], pin,
                                  [(pin_name, refs[new.of(value)]) for pin_name, value in sorted(inputs)]))
                    refs[number] = ("net", f"eco1_net_{len(gates) - 1}")
            pending.pop()
        return refs[new.of(net)]

    takeovers = []
    for old_net, (new_net, inverted) in substitutions.items():
        ref = realize(new_net)
        if inverted:
            gates.append((f"eco1_cell_{len(gates)}", "INVx1_ASAP7_75t_L", "Y", [("A", ref)]))
            ref = ("net", f"eco1_net_{len(gates) - 1}")
        instance, pin = before.driver[old_net]
        takeovers.append((("pin", instance, pin), ref))
    substituted_cells = len(gates)

    hooks = []
    growth = collections.Counter()
    for key, instance, net in changed + created:
        if key[0] == "port":
            raise SystemExit(f"cones.py: output port {key[1]} changed, which the layout stage does not take")
        if after.kind(instance) == "sequential" and key[1] == "CLK":
            continue
        target = layout_registers.get(key[0])
        count = len(gates)
        hooks.append((("pin", target, key[1]) if target else ("register", instance, key[1]), realize(net)))
        growth[re.sub(r"\[\d+\]", "[]", re.sub(r"\$.*", "", instance))] += len(gates) - count

    clocks = []
    for name in new_registers:
        net = after.pins[name]["CLK"]
        driver = after.driver.get(net)
        clocks.append((name, ("port", net) if driver is None else ("pin", driver[0], driver[1])))
    for key, instance, net in changed:
        if key[1] == "CLK":
            raise SystemExit(f"cones.py: the clock of {instance} changed, which the layout stage does not take")

    # PATCH
    def tcl(ref):
        return "{" + " ".join("{" + part + "}" for part in ref) + "}"

    with open(arguments.patch, "w") as handle:
        handle.write("set eco1_registers {\n")
        for name in new_registers:
            handle.write(f"    {{{{{name}}} {after.masters[name]}}}\n")
        handle.write("}\nset eco1_clocks {\n")
        for name, ref in clocks:
            handle.write(f"    {{{{{name}}} {tcl(ref)}}}\n")
        handle.write("}\nset eco1_gates {\n")
        for name, master, pin, inputs in gates:
            connections = " ".join(f"{input_pin} {tcl(ref)}" for input_pin, ref in inputs)
            handle.write(f"    {{{name} {master} {pin} {{{connections}}}}}\n")
        handle.write("}\nset eco1_takeovers {\n")
        for target, ref in takeovers:
            handle.write(f"    {{{tcl(target)} {tcl(ref)}}}\n")
        handle.write("}\nset eco1_hooks {\n")
        for target, ref in hooks:
            handle.write(f"    {{{tcl(target)} {tcl(ref)}}}\n")
        handle.write("}\n")

    with open(arguments.report, "w") as handle:
        counts = collections.Counter(master for name, master, pin, inputs in gates)
        handle.write(f"endpoints compared: {len(new_endpoints)} after, {len(old_endpoints)} before\n")
        handle.write(f"endpoints that differ in structure: {len(differ)}, proven equal:"
                     f" {len([index for index in proven if index < len(differ)])}\n")
        handle.write(f"substitutions: {len(substitutions)} of {len(points)} proven points, {substituted_cells} cells\n")
        for old_net, (new_net, inverted) in substitutions.items():
            handle.write(f"  {before.driver[old_net][0]}/{before.driver[old_net][1]} takes"
                         f" {'the complement of ' if inverted else ''}{new_net}\n")
        handle.write(f"endpoints left for a cone copy: {len(changed)}\n")
        handle.write(f"new cone nets proven equal to a layout net: {len(functional)} of {len(candidates)} candidates\n")
        for key, instance, net in changed:
            handle.write(f"  changed {instance}/{key[1]}\n")
        handle.write(f"new registers: {len(new_registers)}\n")
        for name in new_registers:
            handle.write(f"  new {name} {after.masters[name]}\n")
        handle.write(f"cells copied: {len(gates)}\n")
        for name, count in growth.most_common():
            handle.write(f"  for {name}: {count}\n")
        for master, count in sorted(counts.items()):
            handle.write(f"  {master} {count}\n")
        reused = sum(1 for ref in refs.values() if ref[0] == "pin")
        handle.write(f"cone inputs taken from the layout: {reused}\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    main()
