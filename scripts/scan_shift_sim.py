#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

KIT_MODELS = "/opt/orfs/flow/platforms/asap7/verilog/stdcell"
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
SHIFT_PERIOD_NS = 10
CLOCK_TO_OUTPUT_NS = 0.05
RANDOM_BITS = 128
WALK_BITS = 32
FLUSH_BITS = 64


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# NETLIST READER
# OpenROAD writes one flat module with named pin connections, bus ports and a few assigns.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def tokens_of(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if not token.startswith(("//", "/*")):
            yield token


def read_net(stream, position):
    token = stream[position]
    if token.startswith("\\"):
        return token, position + 1
    if position + 3 < len(stream) and stream[position + 1] == "[" and stream[position + 3] == "]":
        return f"{token}[{stream[position + 2]}]", position + 4
    return token, position + 1


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            stream = list(tokens_of(handle.read()))
        self.cells = {}        # instance -> master
        self.pins = {}         # instance -> {pin: net}
        self.aliases = {}
        self.ports = {}        # port -> (direction, width)
        position = 0
        modules = 0
        while position < len(stream):
            token = stream[position]
            if token == "module":
                modules += 1
                while stream[position] != ";":
                    position += 1
                position += 1
            elif token in ("input", "output", "inout"):
                position += 1
                width = 1
                if stream[position] == "[":
                    width = abs(int(stream[position + 1]) - int(stream[position + 3])) + 1
                    position += 5
                self.ports[stream[position]] = (token, width)
                while stream[position] != ";":
                    position += 1
                position += 1
            elif token == "wire":
                while stream[position] != ";":
                    position += 1
                position += 1
            elif token == "assign":
                left, position = read_net(stream, position + 1)
                if stream[position] != "=":
                    raise CheckError(f"netlist: assign to {left} is not a plain connection")
                right, position = read_net(stream, position + 1)
                if stream[position] != ";":
                    raise CheckError(f"netlist: assign to {left} is not a plain connection")
                self.aliases.setdefault(left, []).append(right)
                self.aliases.setdefault(right, []).append(left)
                position += 1
            elif token == "endmodule":
                position += 1
            else:
                master, instance = token, stream[position + 1]
                if stream[position + 2] != "(":
                    raise CheckError(f"netlist: cannot read the statement at {master} {instance}")
                position += 3
                pins = {}
                while stream[position] != ")":
                    if stream[position] == ",":
                        position += 1
                        continue
                    if stream[position] != "." or stream[position + 2] != "(":
                        raise CheckError(f"netlist: cannot read the pins of {instance}")
                    pin = stream[position + 1]
                    position += 3
                    if stream[position] == ")":
                        position += 1
                        continue
                    if stream[position] == "{":
                        # Bus pins of the macros take a concatenation, most significant bit first.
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
                    if stream[position] != ")":
                        raise CheckError(f"netlist: pin {pin} of {instance} is not a net or a concatenation")
                    position += 1
                position += 1
                if stream[position] != ";":
                    raise CheckError(f"netlist: missing ; after {instance}")
                position += 1
                self.cells[instance] = master
                self.pins[instance] = pins
        if modules != 1:
            raise CheckError(f"netlist: {modules} modules, expected one flat module")

        # Nets joined by assigns are one node.
        self.root = {}
        for net in self.aliases:
            if net in self.root:
                continue
            group, pending = [], [net]
            while pending:
                current = pending.pop()
                if current in self.root:
                    continue
                self.root[current] = net
                group.append(current)
                pending.extend(self.aliases.get(current, []))
        self.loads = {}
        for instance, pins in self.pins.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.node(net), []).append((instance, pin))

    def node(self, net):
        return self.root.get(net, net)

    def members(self, net):
        node = self.node(net)
        return [name for name, root in self.root.items() if root == node] or [net]


def base_of(master):
    match = CELL_NAME.match(master)
    return match.group(1) if match else None


def is_scan_flop(master):
    return (base_of(master) or "").startswith("SDFH")


# Spare flops are placed for later changes, with their clock tied low, and stay off the chains. The ones that an ECO
# has taken into use, named in ECO_SPARES, are scan flops like any other.
TAKEN_SPARES = frozenset(os.environ.get("ECO_SPARES", "").split())


def is_spare(name):
    return name.startswith("spare_") and name not in TAKEN_SPARES


def is_buffer(master):
    return re.match(r"^(BUFx|HB\dx)", base_of(master) or "") is not None


def is_inverter(master):
    return (base_of(master) or "").startswith("INVx")


# CHAIN TRACE
def shift_fanout(netlist, net, polarity, port_nodes):
    shift_inputs, outputs, seen = [], [], set()
    pending = [(netlist.node(net), polarity)]
    while pending:
        node, parity = pending.pop()
        if node in seen:
            continue
        seen.add(node)
        if node in port_nodes:
            outputs.append((port_nodes[node], parity))
        for instance, pin in netlist.loads.get(node, []):
            master = netlist.cells[instance]
            if is_scan_flop(master) and pin == "SI":
                shift_inputs.append((instance, parity))
            elif (is_buffer(master) or is_inverter(master)) and pin == "A" and "Y" in netlist.pins[instance]:
                pending.append((netlist.node(netlist.pins[instance]["Y"]), parity ^ is_inverter(master)))
    return shift_inputs, outputs


def clock_root(netlist, drivers, net):
    for _ in range(200):
        node = netlist.node(net)
        for member in netlist.members(node):
            if member in ("clk_core", "clk_noc"):
                return member
        if node not in drivers:
            return None
        instance, _pin = drivers[node]
        master = base_of(netlist.cells[instance]) or ""
        if master.startswith("ICG"):
            net = netlist.pins[instance].get("CLK")
        elif master.startswith(("BUFx", "INVx", "HB")):
            net = netlist.pins[instance].get("A")
        else:
            return None
        if net is None:
            return None
    return None


def trace_chains(netlist, outputs_of):
    width = netlist.ports.get("scan_in", ("input", 0))[1]
    if width == 0 or netlist.ports.get("scan_out", ("output", 0))[1] != width:
        raise CheckError("netlist: scan_in and scan_out are missing or differ in width")

    drivers = {}
    for instance, pins in netlist.pins.items():
        outputs = outputs_of.get(netlist.cells[instance], ())
        for pin, net in pins.items():
            if pin in outputs:
                drivers[netlist.node(net)] = (instance, pin)

    port_nodes = {}
    for index in range(width):
        port_nodes[netlist.node(f"scan_out[{index}]")] = index

    chains, on_chain = [], {}
    for index in range(width):
        chain = {"index": index, "flops": [], "error": None, "polarity": None, "clock": None}
        chains.append(chain)
        net, parity = f"scan_in[{index}]", 0
        while True:
            shift_inputs, outputs = shift_fanout(netlist, net, parity, port_nodes)
            where = chain["flops"][-1] if chain["flops"] else f"scan_in[{index}]"
            if len(shift_inputs) > 1:
                names = ", ".join(name for name, _ in shift_inputs[:4])
                chain["error"] = f"{where} feeds {len(shift_inputs)} scan inputs ({names})"
                break
            if shift_inputs and outputs:
                chain["error"] = f"{where} feeds both scan_out[{outputs[0][0]}] and {shift_inputs[0][0]}"
                break
            if shift_inputs:
                flop, parity = shift_inputs[0]
                if flop in on_chain:
                    chain["error"] = f"{where} feeds {flop}, which is already on chain {on_chain[flop]}"
                    break
                on_chain[flop] = index
                chain["flops"].append(flop)
                net = netlist.pins[flop].get("QN")
                if net is None:
                    chain["error"] = f"{flop} has no QN connection"
                    break
                parity ^= 1
                continue
            if not outputs:
                chain["error"] = f"{where} reaches neither a scan flop nor scan_out[{index}]"
            elif len(outputs) > 1 or outputs[0][0] != index:
                ports = ", ".join(f"scan_out[{port}]" for port, _ in outputs)
                chain["error"] = f"{where} reaches {ports}"
            else:
                chain["polarity"] = outputs[0][1]
            break

        clocks = set()
        for flop in chain["flops"]:
            clocks.add(clock_root(netlist, drivers, netlist.pins[flop].get("CLK", "")))
        if None in clocks:
            chain["error"] = chain["error"] or "a flop's clock does not trace back to clk_core or clk_noc"
        elif len(clocks) > 1:
            chain["error"] = chain["error"] or "the chain mixes clk_core and clk_noc flops"
        chain["clock"] = clocks.pop() if len(clocks) == 1 else "?"

    unchained = [name for name, master in netlist.cells.items()
                 if is_scan_flop(master) and name not in on_chain and not is_spare(name)]
    return chains, unchained


# CELL MODELS
# The kit's behavioural models are written for the R flavour and drive their function from delayed_* copies of the
# pins, which only a simulator with timing checks connects. Each copy below drops the timing section and drives the
# delayed nets from the pins, so that Icarus 12 and 13 give the same result. Flop outputs get a small delay because
# the clock tree has no delay of its own, and a flop deeper in the tree would otherwise see its neighbour's new output
# in the same time step.
def derive_cell_models(kit_dir, masters, path):
    sources = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        raise CheckError(f"no kit models under {kit_dir}")
    modules, primitives = {}, {}
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))

    outputs_of, lines = {}, ["`timescale 1ns/1ps", ""]
    lines.extend(primitives[name] for name in sorted(primitives))
    for master in sorted(masters):
        base = base_of(master)
        if base is None:
            continue
        if base not in modules:
            raise CheckError(f"no kit model for {master}")
        body = modules[base]
        function = body.split("// Timing")[0]
        delayed = []
        for declaration in re.findall(r"^\s*wire\s+(delayed_[^;]*);", function, re.M):
            delayed.extend(name.strip() for name in declaration.split(","))
        drivers = [f"\tbuf ({name}, {name[len('delayed_'):]});" for name in delayed if not name.endswith("__bar")]
        header = re.sub(r"_ASAP7_75t_R\b", master[len(base):], function, count=1)
        if "altos_dff" in header:
            header = re.sub(r"\bbuf \((QN?), ", rf"buf #({CLOCK_TO_OUTPUT_NS}) (\1, ", header)
        lines.append(header.rstrip() + "\n" + "\n".join(drivers) + "\nendmodule\n")
        outputs_of[master] = set()
        for declaration in re.findall(r"^\s*output\s+([^;]*);", function, re.M):
            outputs_of[master].update(name.strip() for name in declaration.split(","))
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return outputs_of


def macro_outputs(paths):
    outputs_of = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M):
            names = re.findall(r"output\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2))
            outputs_of[match.group(1)] = set(names)
    return outputs_of


# SHIFT STREAMS
# Every bit of the pattern leaves the chain within the run, so each one has passed every flop.
def stream_for(chain, cycles):
    generator = random.Random(1000 + chain)
    bits = []
    for cycle in range(cycles):
        if cycle < RANDOM_BITS:
            bits.append(generator.getrandbits(1))
        elif cycle < RANDOM_BITS + WALK_BITS:
            bits.append(int(cycle == RANDOM_BITS + WALK_BITS // 2))
        else:
            bits.append((cycle - RANDOM_BITS - WALK_BITS) & 1)
    return bits


def measured_length(sent, received):
    cycles = len(sent)
    for delay in range(cycles - RANDOM_BITS):
        window = received[delay:]
        if "x" in window or "z" in window:
            continue
        for polarity in (0, 1):
            if all(int(window[cycle]) == sent[cycle] ^ polarity for cycle in range(cycles - delay)):
                return delay, polarity
    return None, None


def run(command, limit, log_path):
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {limit} s, see {log_path}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log_path}")
    return time.monotonic() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=os.environ.get("NETLIST", "build/mandola/final.v"))
    parser.add_argument("--work", default="build/scan_sim/shift")
    parser.add_argument("--bench", default="tb/scan_shift_tb.sv")
    parser.add_argument("--macros", nargs="*", default=sorted(glob.glob("models/*.v")))
    parser.add_argument("--kit", default=os.environ.get("ASAP7_VERILOG", KIT_MODELS))
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--trace-only", action="store_true")
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"tool: {tool} is not installed")
    for path in [arguments.netlist, arguments.bench, *arguments.macros]:
        if not os.path.isfile(path):
            fail(f"input: {path} does not exist")
    if not arguments.macros:
        fail("input: no macro models")
    os.makedirs(arguments.work, exist_ok=True)

    try:
        # STRUCTURE
        started = time.monotonic()
        netlist = Netlist(arguments.netlist)
        masters = set(netlist.cells.values())
        cells_path = os.path.join(arguments.work, "cells.v")
        outputs_of = derive_cell_models(arguments.kit, masters, cells_path)
        outputs_of.update(macro_outputs(arguments.macros))
        missing = sorted(master for master in masters if master not in outputs_of)
        if missing:
            raise CheckError(f"no model for {', '.join(missing[:5])}")
        strangers = sorted(name for name in TAKEN_SPARES
                           if not name.startswith("spare_") or name not in netlist.cells)
        if strangers:
            raise CheckError(f"ECO_SPARES: {len(strangers)} names are no spare cell of the netlist, "
                             f"first {strangers[0]}")
        chains, unchained = trace_chains(netlist, outputs_of)
        idle_on_chain = [flop for chain in chains for flop in chain["flops"] if is_spare(flop)]
        taken = sum(is_scan_flop(netlist.cells[name]) for name in TAKEN_SPARES)
        print(f"netlist: {arguments.netlist}, {len(netlist.cells)} cells, "
              f"{sum(is_scan_flop(master) and not is_spare(name) for name, master in netlist.cells.items())} scan flops "
              f"{f'({taken} taken spares among them) ' if TAKEN_SPARES else ''}"
              f"and {sum(is_scan_flop(master) and is_spare(name) for name, master in netlist.cells.items())} spare flops, "
              f"traced in {time.monotonic() - started:.1f} s")

        with open(os.path.join(arguments.work, "chains.txt"), "w") as handle:
            for chain in chains:
                handle.write(f"chain {chain['index']} {chain['clock']} {len(chain['flops'])}\n")
                handle.writelines(f"  {flop}\n" for flop in chain["flops"])

        if arguments.trace_only:
            for chain in chains:
                print(f"chain {chain['index']} {chain['clock']} {len(chain['flops'])} {chain['error'] or ''}")
            sys.exit(1 if unchained or idle_on_chain or any(chain["error"] for chain in chains) else 0)

        # SIMULATION
        pattern_bits = RANDOM_BITS + WALK_BITS + FLUSH_BITS
        for chain in chains:
            chain["domain"] = "noc" if chain["clock"] == "clk_noc" else "core"
        cycles = {}
        for domain in ("core", "noc"):
            cycles[domain] = max([len(chain["flops"]) for chain in chains if chain["domain"] == domain], default=0)
            cycles[domain] += pattern_bits
        noc_mask = sum(1 << chain["index"] for chain in chains if chain["domain"] == "noc")
        record = os.path.join(arguments.work, "shift.txt")
        streams = [stream_for(chain["index"], cycles[chain["domain"]]) for chain in chains]
        stimulus = os.path.join(arguments.work, "stimulus.txt")
        with open(stimulus, "w") as handle:
            for cycle in range(max(cycles.values())):
                handle.write("".join(str(streams[index][cycle]) if cycle < len(streams[index]) else "0"
                                     for index in reversed(range(len(chains)))) + "\n")

        image = os.path.join(arguments.work, "scan_shift.vvp")
        compile_seconds = run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", arguments.bench,
                               arguments.netlist, cells_path, *arguments.macros],
                              arguments.timeout, os.path.join(arguments.work, "compile.log"))
        simulate_seconds = run(["vvp", "-n", image, f"+core_cycles={cycles['core']}",
                                f"+noc_cycles={cycles['noc']}", f"+noc_chains={noc_mask}",
                                f"+stimulus={stimulus}", f"+record={record}"],
                               arguments.timeout, os.path.join(arguments.work, "simulate.log"))
        print(f"simulation: {cycles['core']} clk_core and {cycles['noc']} clk_noc shift cycles at "
              f"{SHIFT_PERIOD_NS} ns, "
              f"compiled in {compile_seconds:.0f} s, ran in {simulate_seconds:.0f} s")

        received = {chain["index"]: [] for chain in chains}
        with open(record) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 3 and fields[0] in cycles:
                    bits = fields[2].lower()[::-1]
                    for chain in chains:
                        if chain["domain"] == fields[0]:
                            received[chain["index"]].append(bits[chain["index"]])
    except CheckError as error:
        fail(str(error))

    # VERDICT
    failures = 0
    if unchained:
        failures += 1
        print(f"FAIL  {len(unchained)} scan flops are on no chain, first {unchained[0]}")
    if idle_on_chain:
        failures += 1
        print(f"FAIL  {len(idle_on_chain)} spare flops that ECO_SPARES does not name are on a chain, "
              f"first {idle_on_chain[0]}")
    print(f"{'chain':>5}  {'clock':<8} {'length':>6}  result")
    for chain in chains:
        index, length = chain["index"], len(chain["flops"])
        got, total = received[index], len(streams[index])
        verdict = None
        if len(got) != total:
            verdict = f"FAIL  {len(got)} of {total} cycles recorded"
        measured, polarity = measured_length(streams[index], got) if len(got) == total else (None, None)
        if verdict is None and chain["error"]:
            verdict = f"FAIL  length not determined: {chain['error']}"
        if verdict is None:
            late = [cycle for cycle in range(length, total) if got[cycle] in "xz"]
            wrong = [cycle for cycle in range(length, total)
                     if got[cycle] not in "xz" and int(got[cycle]) != streams[index][cycle - length] ^ chain["polarity"]]
            if late:
                verdict = f"FAIL  {got[late[0]].upper()} on scan_out[{index}] at cycle {late[0]}, {len(late)} cycles"
            elif wrong:
                verdict = f"FAIL  scan_out[{index}] mismatch at cycle {wrong[0]}, {len(wrong)} cycles"
            else:
                verdict = "PASS"
        if measured is None:
            detail = "output does not repeat the input at any delay"
        else:
            detail = f"measured {measured}, {'inverted' if polarity else 'true'}"
        shown = str(length) if not chain["error"] else "?"
        print(f"{index:>5}  {chain['clock']:<8} {shown:>6}  {verdict} ({detail})")
        failures += not verdict.startswith("PASS")

    if failures:
        print(f"FAIL  scan shift: {failures} chains or checks failed")
        sys.exit(1)
    print(f"PASS  scan shift: {len(chains)} chains, {sum(len(chain['flops']) for chain in chains)} flops")


if __name__ == "__main__":
    main()
