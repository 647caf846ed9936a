#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

from liberty_cells import read_libraries

# logic that drove nothing before the cut stays as it was
parser = argparse.ArgumentParser(description="copies of two netlists of one design in which the data pin of each "
                                 "named register that both hold comes from a new input of the same name, and the "
                                 "logic that then drives nothing is removed")
parser.add_argument("--old", required=True, help="netlist before the change")
parser.add_argument("--new", required=True, help="netlist after the change")
parser.add_argument("--top", required=True)
parser.add_argument("--register", action="append", required=True, help="a register by RTL name")
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--prefix", default="next_", help="start of the names of the new inputs")
parser.add_argument("--folder", required=True, help="where old.v and new.v are written")
arguments = parser.parse_args()


def fail(message):
    sys.exit("eco cut: " + message)


libraries = read_libraries(arguments.liberty)


def pin_direction(master, pin):
    try:
        return libraries[master]["pins"][re.sub(r"\[\d+\]$", "", pin)]
    except KeyError:
        fail("no direction for %s/%s in the libraries" % (master, pin))


# flat structural netlist
identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
net_pattern = r"%s(?:\s*\[\d+\])?" % identifier
cell_pattern = re.compile(r"\s*(%s)\s*(%s)\s*\((.*)\)\s*$" % (identifier, identifier), re.S)
connection_pattern = re.compile(r"\.(%s)\s*\(\s*(\{[^}]*\}|%s)?\s*\)" % (identifier, net_pattern))
declaration_pattern = re.compile(r"\s*(input|output|inout|wire)\b\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return re.sub(r"\s+\[", "[", name)


def register_of(bit):
    return re.sub(r"\[\d+\]$", "", bit)


def bits(name, high, low):
    if high is None:
        return [name]
    return ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]


class Netlist:
    def __init__(self, path):
        self.path = path
        text = open(path).read()
        match = re.search(r"\bmodule\s+%s\s*\((.*?)\)\s*;(.*?)\bendmodule\b" % re.escape(arguments.top), text, re.S)
        if match is None:
            fail("no module %s in %s" % (arguments.top, path))
        self.before = text[:match.start()]
        self.after = text[match.end():]
        self.ports = [clean(port) for port in match.group(1).split(",")]
        self.declarations = []
        self.cells = collections.OrderedDict()
        self.inputs = set()
        self.outputs = set()
        self.wires = {}
        for statement in re.split(r";(?=\s)", match.group(2)):
            if not statement.strip():
                continue
            declaration = declaration_pattern.match(statement)
            if declaration:
                kind, _, high, low, names = declaration.groups()
                high = None if high is None else int(high)
                low = None if low is None else int(low)
                for name in names.split(","):
                    name = clean(name)
                    if kind == "input":
                        self.inputs.update(bits(name, high, low))
                    elif kind in ("output", "inout"):
                        if kind == "inout":
                            fail("%s has an inout port %s" % (path, name))
                        self.outputs.update(bits(name, high, low))
                    else:
                        self.wires.setdefault(len(self.declarations), []).append(name)
                self.declarations.append(statement)
                continue
            if statement.strip().startswith("assign"):
                fail("%s has an assignment, which this script does not read: %s" % (path, statement.strip()[:80]))
            cell = cell_pattern.match(statement)
            if cell is None:
                fail("unread statement in %s: %s" % (path, statement.strip()[:120]))
            master, name, body = cell.groups()
            master = clean(master)
            connections = connection_pattern.findall(body)
            if len(re.findall(r"\.\s*%s\s*\(" % identifier, body)) != len(connections):
                fail("unread connection in %s: %s" % (path, statement.strip()[:160]))
            pins = {}
            for pin, net in connections:
                pin = clean(pin)
                if net.startswith("{"):
                    for index, bit in enumerate(reversed(net[1:-1].split(","))):
                        pins["%s[%d]" % (pin, index)] = clean(bit)
                elif net:
                    pins[pin] = clean(net)
            if pins and master not in libraries:
                fail("%s: %s of %s has no library cell" % (path, clean(name), master))
            self.cells[clean(name)] = {"master": master, "pins": pins, "text": statement}

    def drivers(self):
        drivers = {port: None for port in self.inputs}
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                if pin_direction(cell["master"], pin) == "output":
                    if net in drivers:
                        fail("%s: net %s has two drivers" % (self.path, net))
                    drivers[net] = name
        return drivers

    def live(self, cut):
        # a cell is live when an output, a macro or a cell without outputs reads it
        drivers = self.drivers()
        seen = set()
        stack = list(self.outputs)
        for name, cell in self.cells.items():
            master = libraries.get(cell["master"])
            if master is None:
                continue
            if master["macro"] or not any(pin_direction(cell["master"], pin) == "output" for pin in cell["pins"]):
                seen.add(name)
                stack.extend(net for pin, net in cell["pins"].items() if pin_direction(cell["master"], pin) != "output")
        while stack:
            driver = drivers.get(stack.pop())
            if driver is None or driver in seen:
                continue
            seen.add(driver)
            cell = self.cells[driver]
            for pin, net in cell["pins"].items():
                if pin_direction(cell["master"], pin) != "output" and (driver, pin) not in cut:
                    stack.append(net)
        return seen

    def registers(self, names):
        found = collections.defaultdict(dict)
        for name, cell in self.cells.items():
            master = libraries.get(cell["master"])
            if master is None or not master["state"] or master["macro"]:
                continue
            bit = name.split("$")[0]
            register = register_of(bit)
            if register in names:
                if bit in found[register]:
                    fail("%s: registers %s and %s share a name" % (self.path, found[register][bit], name))
                found[register][bit] = name
        return found


def input_name(bit):
    return arguments.prefix + re.sub(r"\W+", "_", bit).strip("_")


netlists = {"old": Netlist(arguments.old), "new": Netlist(arguments.new)}
wanted = set(arguments.register)
found = {role: netlist.registers(wanted) for role, netlist in netlists.items()}

# registers of both netlists
common = sorted(register for register in wanted if register in found["old"] and register in found["new"])
alone = {role: sorted(register for register in found[role] if register not in found[other])
         for role, other in (("old", "new"), ("new", "old"))}
missing = sorted(wanted - set(found["old"]) - set(found["new"]))
if missing:
    fail("no register %s in either netlist" % ", ".join(missing))
for register in common:
    if set(found["old"][register]) != set(found["new"][register]):
        fail("%s has other bits in %s than in %s" % (register, arguments.old, arguments.new))


def bit_order(bit):
    match = re.match(r"(.*)\[(\d+)\]$", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, -1)


cut_bits = sorted((bit for register in common for bit in found["old"][register]), key=bit_order)
inputs = [input_name(bit) for bit in cut_bits]
if len(set(inputs)) != len(inputs):
    fail("two cut registers give one input name")

os.makedirs(arguments.folder, exist_ok=True)
for role, netlist in netlists.items():
    declared = {wire for names in netlist.wires.values() for wire in names}
    clash = [name for name in inputs if name in netlist.ports or name in declared]
    if clash:
        fail("%s already has a net %s" % (netlist.path, clash[0]))

    # cut
    cut = set()
    for bit in cut_bits:
        name = found[role][register_of(bit)][bit]
        if "D" not in netlist.cells[name]["pins"]:
            fail("%s: register %s has no data pin D" % (netlist.path, name))
        cut.add((name, "D"))
    before = netlist.live(set())
    after = netlist.live(cut)
    removed = before - after
    left = [name for register in alone[role] for name in found[role][register].values() if name not in removed]
    if left:
        fail("%s: %s is in one netlist only and still drives logic after the cut" % (netlist.path, left[0]))

    # nets still in use
    used = set(netlist.inputs) | set(netlist.outputs)
    for name, cell in netlist.cells.items():
        if name not in removed:
            used.update(net for pin, net in cell["pins"].items() if (name, pin) not in cut)
    dropped_wires = {index for index, names in netlist.wires.items() if not used.intersection(names)}

    # copy
    ports = netlist.ports + inputs
    text = ["module %s (%s);" % (arguments.top, ",\n    ".join(
        ("\\%s " % port) if re.search(r"\W", port) else port for port in ports))]
    for index, statement in enumerate(netlist.declarations):
        if index not in dropped_wires:
            text.append(statement.rstrip() + ";")
    text.extend("\n input %s;" % name for name in inputs)
    cut_inputs = {found[role][register_of(bit)][bit]: name for bit, name in zip(cut_bits, inputs)}
    for name, cell in netlist.cells.items():
        if name in removed:
            continue
        statement = cell["text"].rstrip()
        if name in cut_inputs:
            statement, count = re.subn(r"\.D\s*\(\s*%s\s*\)" % net_pattern, ".D(%s)" % cut_inputs[name], statement)
            if count != 1:
                fail("%s: data pin of %s not found" % (netlist.path, name))
        text.append(statement + ";")
    text.append("\nendmodule")
    open(os.path.join(arguments.folder, role + ".v"), "w").write(netlist.before + "".join(text) + netlist.after)

    registers_removed = sorted(name for name in removed if libraries[netlist.cells[name]["master"]]["state"])
    print("%s: %d registers cut, %d cells removed (%d of them registers), %d wires dropped" % (
        netlist.path, len(cut), len(removed), len(registers_removed), len(dropped_wires)))
    for register in alone[role]:
        print("%s: %s (%d bits) is in this netlist only and was removed with its logic" % (
            netlist.path, register, len(found[role][register])))

for register in common:
    print("cut %s: %d bits" % (register, len(found["old"][register])))
print("cut registers: %d" % len(cut_bits))
