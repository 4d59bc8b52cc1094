#!/usr/bin/env python3
"""Checks ECO 1's netlist patch against the start netlist and writes the layout stage's patch.

Every name, cell type and connection that a line of the patch takes for granted is looked up in the netlist that
release 1.2's final database writes; any difference stops the stage, so that a patch cannot land on a netlist that it
was not written for. The output is the Tcl file that flow/eco1/layout.tcl reads (lists eco1_registers, eco1_clocks,
eco1_gates, eco1_takeovers and eco1_hooks) and a short report of the cells added and removed.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cones import Netlist, read_directions  # noqa: E402

REGISTER_MASTER = re.compile(r"^DFFHQNx\d+_ASAP7_75t_(L|SL|R)$")


def fail(line_number, message):
    raise SystemExit(f"patch.py: line {line_number}: {message}")


def tcl(words):
    return "{" + " ".join("{" + word + "}" for word in words) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the start database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    netlist = Netlist(arguments.netlist, directions)
    loads = {}
    for instance, pins in netlist.pins.items():
        for pin, net in pins.items():
            if directions[netlist.masters[instance]].get(pin) != "OUTPUT":
                loads.setdefault(net, []).append((instance, pin))

    registers, cells, connects, replaces = {}, {}, [], []
    for number, line in enumerate(open(arguments.patch), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "register" and len(words) == 5:
            name, master, clock, d = words[1:]
            if not REGISTER_MASTER.match(master):
                fail(number, f"{master} is not a plain flop")
            if not d.startswith("D="):
                fail(number, "a register names its D")
            if clock not in netlist.inputs:
                fail(number, f"{clock} is not an input port")
            registers[name] = (master, clock, d[2:], number)
        elif words[0] == "cell" and len(words) >= 5:
            name, master, output = words[1:4]
            if master not in directions:
                fail(number, f"no LEF for {master}")
            if directions[master].get(output) != "OUTPUT":
                fail(number, f"{master} has no output {output}")
            pins = dict(word.split("=", 1) for word in words[4:])
            for pin in pins:
                if directions[master].get(pin) != "INPUT":
                    fail(number, f"{master} has no input {pin}")
            missing = [pin for pin, way in directions[master].items() if way == "INPUT" and pin not in pins]
            if missing:
                fail(number, f"{name} leaves {', '.join(missing)} open")
            cells[name] = (master, output, pins, number)
        elif words[0] == "connect" and len(words) == 4:
            instance, pin = words[1].rsplit(".", 1)
            connects.append((instance, pin, words[2], words[3], number))
        elif words[0] in ("replace", "insert") and len(words) == 4:
            replaces.append((words[1], words[2], words[3], number, words[0]))
        else:
            fail(number, "not a line of the patch: " + line.strip())

    # REFERENCES
    def reference(ref, number):
        if ref in cells:
            return tcl(["net", "eco1_net_" + ref])
        if ref.endswith(".QN") and ref[:-3] in registers:
            return tcl(["register", ref[:-3], "QN"])
        if ref in netlist.driver:
            instance, pin = netlist.driver[ref]
            return tcl(["pin", instance, pin])
        fail(number, f"{ref} is no net with a driver in the start netlist and no new cell")

    for name in list(cells) + list(registers):
        if name in netlist.masters:
            fail((cells.get(name) or registers.get(name))[-1], f"{name} is already a cell of the start netlist")

    gates = []
    for name, (master, output, pins, number) in cells.items():
        connections = []
        for pin, ref in pins.items():
            connections += [pin, reference(ref, number)]
        gates.append("{" + " ".join("{" + word + "}" for word in ["eco1_cell_" + name, master, output])
                     + " {" + " ".join(connections) + "}}")

    hooks = []
    for name, (master, clock, d, number) in registers.items():
        hooks.append("{" + tcl(["register", name, "D"]) + " " + reference(d, number) + "}")
    for instance, pin, was, ref, number in connects:
        if instance not in netlist.pins:
            fail(number, f"no instance {instance}")
        if netlist.pins[instance].get(pin) != was:
            fail(number, f"{instance}.{pin} is on {netlist.pins[instance].get(pin)}, not {was}")
        hooks.append("{" + tcl(["pin", instance, pin]) + " " + reference(ref, number) + "}")

    takeovers = []
    for instance, master, ref, number, kind in replaces:
        if netlist.masters.get(instance) != master:
            fail(number, f"{instance} is a {netlist.masters.get(instance)}, not {master}")
        outputs = [pin for pin, way in directions[master].items() if way == "OUTPUT"]
        if len(outputs) != 1 or ref not in cells:
            fail(number, "a replaced cell has one output and a new cell in its place")
        net = netlist.pins[instance][outputs[0]]
        if net in netlist.outputs:
            fail(number, f"{instance} drives the port {net}")
        reads = net in cells[ref][2].values()
        if reads != (kind == "insert"):
            fail(number, f"eco1_cell_{ref} {'must' if kind == 'insert' else 'must not'} read {net}")
        takeovers.append("{" + tcl(["pin", instance, outputs[0]]) + " " + reference(ref, number) + "}")

    with open(arguments.out, "w") as out:
        out.write(f"# Written by flow/eco1/patch.py from {os.path.basename(arguments.patch)}.\n")
        out.write("set eco1_registers {\n" + "".join(
            f"    {tcl([name, master])}\n" for name, (master, clock, d, number) in registers.items()) + "}\n")
        out.write("set eco1_clocks {\n" + "".join(
            f"    {{{{{name}}} {tcl(['port', clock])}}}\n" for name, (master, clock, d, number) in registers.items())
            + "}\n")
        out.write("set eco1_gates {\n" + "".join(f"    {gate}\n" for gate in gates) + "}\n")
        out.write("set eco1_takeovers {\n" + "".join(f"    {entry}\n" for entry in takeovers) + "}\n")
        out.write("set eco1_hooks {\n" + "".join(f"    {entry}\n" for entry in hooks) + "}\n")

    with open(arguments.report, "w") as report:
        report.write(f"registers added: {len(registers)}\n")
        for name, (master, clock, d, number) in registers.items():
            report.write(f"  {name} {master} on {clock}\n")
        report.write(f"gates added: {len(cells)}\n")
        for name, (master, output, pins, number) in cells.items():
            report.write(f"  eco1_cell_{name} {master}\n")
        report.write(f"cells replaced or followed: {len(replaces)}\n")
        for instance, master, ref, number, kind in replaces:
            verb = "replaced by" if kind == "replace" else "followed by"
            report.write(f"  {instance} {master} {verb} eco1_cell_{ref}\n")
        report.write(f"load pins moved: {len(connects)}\n")
        for instance, pin, was, ref, number in connects:
            report.write(f"  {instance}.{pin} from {was} to {ref}\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
