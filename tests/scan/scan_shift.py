#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path


def fail(message):
    print(f"scan shift: {message}")
    sys.exit(1)


def read_record(path):
    if not path.is_file():
        fail(f"missing {path}")
    chains = {}
    members = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) == 2 and fields[0].isdigit():
            members[int(fields[0])] = members.get(int(fields[0]), 0) + 1
            continue
        scan_in = re.fullmatch(r"scan_in\[(\d+)\]", fields[1]) if len(fields) == 5 else None
        scan_out = re.fullmatch(r"scan_out\[(\d+)\]", fields[2]) if scan_in else None
        if not scan_out or scan_in[1] != scan_out[1] or not (fields[3] + fields[4]).isdigit() \
                or fields[4] not in ("0", "1"):
            fail(f"{path}:{number}: unparsed line: {line}")
        chains[int(fields[0])] = (int(scan_in[1]), int(fields[3]), int(fields[4]))

    # the flop list must agree with the summary lines
    for index, (_, length, _) in chains.items():
        if members.get(index, 0) != length:
            fail(f"{path}: chain {index} lists {members.get(index, 0)} flops but records {length}")
    return {pin: (length, inverting) for pin, length, inverting in chains.values()}


def scan_flops(text, top):
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\S+?)\s*[(#;](.*?)^\s*endmodule", text, re.M | re.S):
        cells = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", match[2], re.M)
        modules[match[1]] = cells

    def total(name):
        return sum(1 if cell.startswith("SDF") else total(cell) if cell in modules else 0
                   for cell in modules[name])

    if top not in modules:
        fail(f"no module {top} in the netlist")
    return total(top)


parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--netlist", type=Path, required=True)
parser.add_argument("--chains", type=Path, required=True)
parser.add_argument("--count", type=int, required=True)
parser.add_argument("--block", help="module of the hardened partition")
parser.add_argument("--blocks", type=int, default=0, help="instances of the partition")
parser.add_argument("--block-netlist", type=Path)
parser.add_argument("--block-chains", type=Path)
parser.add_argument("--out", type=Path, required=True)
parser.add_argument("command", nargs=argparse.REMAINDER)
arguments = parser.parse_args()
command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
if not command:
    fail("no simulation command")

# netlist
# a top netlist that leaves the partition as a block is simulated with the partition's own netlist
if not arguments.netlist.is_file():
    fail(f"missing {arguments.netlist}")
text = arguments.netlist.read_text()
if arguments.block and not re.search(rf"^\s*module\s+{arguments.block}\b", text, re.M):
    if not arguments.block_netlist or not arguments.block_netlist.is_file():
        fail(f"missing {arguments.block_netlist or 'the netlist of ' + arguments.block}")
    text = arguments.block_netlist.read_text() + "\n" + text

# chains
# a chain that the top's record leaves out is a partition's own, partition p
# holding the pins from p times its chain count up
chains = read_record(arguments.chains)
if arguments.block:
    if not arguments.block_chains:
        fail("missing the partition's chain record")
    block_chains = read_record(arguments.block_chains)
    for pin in range(arguments.blocks * len(block_chains)):
        chains.setdefault(pin, block_chains.get(pin % len(block_chains)))
    chains = {pin: chain for pin, chain in chains.items() if chain}
if sorted(chains) != list(range(arguments.count)):
    fail(f"chains {sorted(set(range(arguments.count)) - set(chains))} have no record")

# every scan flop of the netlist must sit on one of the chains
flops = scan_flops(text, arguments.design)
recorded = sum(length for length, _ in chains.values())
if flops != recorded:
    fail(f"the netlist has {flops} scan flops but the chains hold {recorded}")

arguments.out.mkdir(parents=True, exist_ok=True)
(arguments.out / "netlist.v").write_text(text)
(arguments.out / "chains.hex").write_text(
    "".join(f"{inverting << 16 | length:05x}\n" for length, inverting in (chains[pin] for pin in sorted(chains))))

# simulation
start = time.monotonic()
with open(arguments.out / "simulation.log", "w") as log:
    status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
seconds = time.monotonic() - start
lines = (arguments.out / "simulation.log").read_text().splitlines()
table = [line for line in lines if re.match(r"\s*(chain\s+length|\d+\s+\d+\s+[01]\s)", line)]
summary = [line for line in lines if re.fullmatch(r"\d+ passed, \d+ failed", line)]
print("\n".join(table + summary))
print(f"scan shift: {flops} flops on {arguments.count} chains, simulated in {seconds:.1f} s")
if status != 0 or summary != [f"{arguments.count} passed, 0 failed"]:
    if not summary:
        print("\n".join(lines[-20:]))
    fail(f"failed, see {arguments.out / 'simulation.log'}")
