#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from liberty_cells import read_libraries

# registers, macros and ports keep their names across synthesis runs, so the inputs of each copied cone are found
# in the routed netlist by name; the gates and nets in between are named anew
parser = argparse.ArgumentParser(description="Tcl patch that copies the next-state logic of named registers from "
                                 "the netlist of changed RTL into a routed database")
parser.add_argument("--new", required=True, help="netlist of the changed RTL")
parser.add_argument("--old", required=True, help="netlist of the routed database")
parser.add_argument("--top", required=True)
parser.add_argument("--register", action="append", required=True,
                    help="a register whose next state is taken from the new netlist, by RTL name")
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--prefix", default="eco_")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


# flat structural netlists
identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
statement_pattern = re.compile(r"\s*(%s)\s*(%s)\s*\((.*)\)\s*$" % (identifier, identifier), re.S)
net_reference_pattern = r"%s(?:\s*\[\d+\])?" % identifier
connection_pattern = re.compile(r"\.(%s)\s*\(\s*(\{[^}]*\}|%s)?\s*\)" % (identifier, net_reference_pattern))
declaration_pattern = re.compile(r"^\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return re.sub(r"\s+\[", "[", name)


def read_netlist(path, top):
    text = open(path).read()
    match = re.search(r"\bmodule\s+%s\b.*?;(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if match is None:
        sys.exit("eco patch: no module %s in %s" % (top, path))
    cells = {}
    inputs = set()
    outputs = set()
    for statement in re.split(r";(?=\s)", match.group(1)):
        statement = statement.strip()
        if not statement or statement.startswith("//"):
            continue
        declaration = declaration_pattern.match(statement)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            for name in names.split(","):
                name = clean(name)
                if not name:
                    continue
                bits = [name] if high is None else \
                    ["%s[%d]" % (name, bit) for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                if kind == "input":
                    inputs.update(bits)
                elif kind == "output":
                    outputs.update(bits)
            continue
        if statement.startswith("assign"):
            sys.exit("eco patch: %s has an assignment, which this script does not read: %s" % (path, statement[:80]))
        cell = statement_pattern.match(statement)
        if cell is None:
            sys.exit("eco patch: unread statement in %s: %s" % (path, statement[:120]))
        master, name, body = cell.groups()
        pins = {}
        for pin, net in connection_pattern.findall(body):
            pin = clean(pin)
            if net.startswith("{"):
                bits = [clean(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins["%s[%d]" % (pin, index)] = bit
            elif net:
                pins[pin] = clean(net)
        if body.count(".") != len(connection_pattern.findall(body)):
            sys.exit("eco patch: unread connection in %s: %s" % (path, statement[:160]))
        cells[clean(name)] = (clean(master), pins)
    return cells, inputs, outputs


directions = {cell: entry["pins"] for cell, entry in read_libraries(arguments.liberty).items()}


def direction(master, pin):
    try:
        return directions[master][re.sub(r"\[\d+\]$", "", pin)]
    except KeyError:
        sys.exit("eco patch: no direction for %s/%s in the Liberty files" % (master, pin))


def is_register(master):
    return master.startswith(("DFF", "SDF", "ICG", "DLL", "DHL")) or master not in directions or \
        master.startswith(("fakeram", "vdfe_port"))


def base_name(name):
    return name.split("$")[0]


def register_name(name):
    return re.sub(r"\[\d+\]$", "", base_name(name))


new_cells, new_inputs, _ = read_netlist(arguments.new, arguments.top)
old_cells, old_inputs, old_outputs = read_netlist(arguments.old, arguments.top)

# drivers and loads
def drivers_of(cells, inputs):
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if direction(master, pin) == "output":
                if net in drivers:
                    sys.exit("eco patch: net %s has two drivers" % net)
                drivers[net] = (name, pin)
    for port in inputs:
        drivers[port] = (None, port)
    return drivers


new_drivers = drivers_of(new_cells, new_inputs)
old_drivers = drivers_of(old_cells, old_inputs)
old_by_base = {}
for name, (master, pins) in old_cells.items():
    if is_register(master):
        old_by_base.setdefault(base_name(name), []).append(name)
for base, names in old_by_base.items():
    if len(names) > 1:
        sys.exit("eco patch: registers %s share a name in the old netlist" % ", ".join(names))

# registers of the change
wanted = set(arguments.register)
targets = sorted(name for name, (master, _) in new_cells.items()
                 if register_name(name) in wanted and master.startswith("DFF"))
found = {register_name(name) for name in targets}
if found != wanted:
    sys.exit("eco patch: no register in the new netlist for %s" % ", ".join(sorted(wanted - found)))

# an input that the routed netlist buffers at its port is taken after that buffer, so that the port still meets
# no logic
def port_leaf(port):
    loads = [(name, pin) for name, (master, pins) in old_cells.items() for pin, net in pins.items()
             if net == port and direction(master, pin) != "output"]
    if len(loads) == 1:
        name, pin = loads[0]
        master, pins = old_cells[name]
        outputs = [output for output in pins if direction(master, output) == "output"]
        if master.startswith("BUF") and len(outputs) == 1:
            return ("pin", name, outputs[0])
    return ("port", port)


# cones
cone = []
seen = set()
leaves = {}
new_registers = []
for target in targets:
    if base_name(target) not in old_by_base:
        new_registers.append(target)
stack = [new_cells[target][1]["D"] for target in targets]
while stack:
    net = stack.pop()
    if net in leaves or net in seen:
        continue
    if net not in new_drivers:
        sys.exit("eco patch: net %s of the new netlist has no driver" % net)
    cell, pin = new_drivers[net]
    if cell is None:
        if net not in old_inputs:
            sys.exit("eco patch: input %s is not a port of the old netlist" % net)
        leaves[net] = port_leaf(net)
        continue
    master, pins = new_cells[cell]
    if is_register(master):
        if cell in new_registers:
            leaves[net] = ("new", cell, pin)
            continue
        if base_name(cell) not in old_by_base:
            sys.exit("eco patch: register %s of the new netlist is not in the old one" % cell)
        old = old_by_base[base_name(cell)][0]
        if pin not in old_cells[old][1]:
            sys.exit("eco patch: %s/%s has no net in the old netlist" % (old, pin))
        leaves[net] = ("pin", old, pin)
        continue
    seen.add(net)
    if cell not in cone:
        cone.append(cell)
    for input_pin, input_net in pins.items():
        if direction(master, input_pin) != "output":
            stack.append(input_net)

# names
cell_names = {cell: "%scell_%d" % (arguments.prefix, index) for index, cell in enumerate(sorted(cone))}
net_names = {}


def net_reference(net):
    if net in leaves:
        leaf = leaves[net]
        if leaf[0] == "new":
            return ["net", new_net(net)]
        return list(leaf)
    return ["net", new_net(net)]


def new_net(net):
    if net not in net_names:
        net_names[net] = "%snet_%d" % (arguments.prefix, len(net_names))
    return net_names[net]


def tcl_word(text):
    return "{%s}" % text


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]") if "." in name else name


lines = []
# old logic that the moved data pins leave without loads
old_loads = collections.Counter()
for name, (master, pins) in old_cells.items():
    for pin, net in pins.items():
        if direction(master, pin) != "output":
            old_loads[net] += 1
for port in old_outputs:
    old_loads[port] += 1
freed = []
for target in targets:
    if target in new_registers:
        continue
    old = old_by_base[base_name(target)][0]
    net = old_cells[old][1]["D"]
    old_loads[net] -= 1
    freed.append(net)
removed = []
removed_set = set()
while freed:
    net = freed.pop()
    if old_loads[net] > 0 or net not in old_drivers:
        continue
    cell, _ = old_drivers[net]
    if cell is None or cell in removed_set:
        continue
    master, pins = old_cells[cell]
    if is_register(master):
        continue
    outputs = [net_out for pin, net_out in pins.items() if direction(master, pin) == "output"]
    if any(old_loads[output] > 0 for output in outputs):
        continue
    removed.append(cell)
    removed_set.add(cell)
    for pin, input_net in pins.items():
        if direction(master, pin) != "output":
            old_loads[input_net] -= 1
            freed.append(input_net)

lines.append("# generated by scripts/eco_patch.py from %s and %s" % (arguments.new, arguments.old))
lines.append("# registers: %s" % " ".join(sorted(wanted)))
lines.append("set eco_clock_reference %s" % tcl_word(db_name(old_by_base[base_name(
    next(target for target in targets if target not in new_registers))][0])))
for cell in removed:
    lines.append("eco_remove %s" % tcl_word(db_name(cell)))
for register in new_registers:
    lines.append("eco_add %s %s" % (tcl_word(db_name(register)), new_cells[register][0]))
for cell in sorted(cone, key=lambda name: cell_names[name]):
    lines.append("eco_add %s %s" % (cell_names[cell], new_cells[cell][0]))
for cell in sorted(cone, key=lambda name: cell_names[name]):
    master, pins = new_cells[cell]
    for pin, net in sorted(pins.items()):
        lines.append("eco_connect %s %s %s" % (cell_names[cell], pin,
                                               " ".join(tcl_word(word) for word in net_reference(net))))
for register in new_registers:
    master, pins = new_cells[register]
    for pin, net in sorted(pins.items()):
        if pin == "CLK":
            lines.append("eco_connect %s CLK clock" % tcl_word(db_name(register)))
        else:
            lines.append("eco_connect %s %s %s" % (tcl_word(db_name(register)), pin,
                                                   " ".join(tcl_word(word) for word in net_reference(net))))
for target in targets:
    if target in new_registers:
        continue
    old = old_by_base[base_name(target)][0]
    lines.append("eco_connect %s D %s" % (tcl_word(db_name(old)),
                                          " ".join(tcl_word(word) for word in net_reference(new_cells[target][1]["D"]))))
open(arguments.out, "w").write("\n".join(lines) + "\n")
print("eco patch: %d registers (%d new), %d cells added, %d old cells removed, %d nets added" % (
    len(targets), len(new_registers), len(cone), len(removed), len(net_names)))
