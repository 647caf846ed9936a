#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path


def fail(message):
    print(f"reset check: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", type=Path, required=True)
parser.add_argument("--block", help="module of the partition")
parser.add_argument("--block-netlist", type=Path)
parser.add_argument("--out", type=Path, required=True)
parser.add_argument("command", nargs=argparse.REMAINDER)
arguments = parser.parse_args()
command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
if not command:
    fail("no simulation command")

# netlist
# a top netlist that leaves the partition as a black box is simulated with the partition's own netlist
if not arguments.netlist.is_file():
    fail(f"missing {arguments.netlist}")
text = arguments.netlist.read_text()
if arguments.block and not re.search(rf"^\s*module\s+{arguments.block}\b", text, re.M):
    if not arguments.block_netlist or not arguments.block_netlist.is_file():
        fail(f"missing {arguments.block_netlist or 'the netlist of ' + arguments.block}")
    text = arguments.block_netlist.read_text() + "\n" + text
arguments.out.mkdir(parents=True, exist_ok=True)
(arguments.out / "netlist.v").write_text(text)

# simulation
start = time.monotonic()
with open(arguments.out / "simulation.log", "w") as log:
    status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
seconds = time.monotonic() - start
lines = (arguments.out / "simulation.log").read_text().splitlines()
first = next((index for index, line in enumerate(lines) if line.startswith("output ")), None)
summary = [line for line in lines if re.fullmatch(r"\d+ passed, \d+ failed", line)]
if first is not None and summary:
    print("\n".join(lines[first:lines.index(summary[-1]) + 1]))
print(f"reset check: simulated in {seconds:.1f} s")
if status != 0 or len(summary) != 1 or not re.fullmatch(r"[1-9]\d* passed, 0 failed", summary[0]):
    if not summary:
        print("\n".join(lines[-20:]))
    fail(f"failed, see {arguments.out / 'simulation.log'}")
