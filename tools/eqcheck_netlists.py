#!/usr/bin/env python3
import argparse
import os
import re

parser = argparse.ArgumentParser(description="eqcheck job for a netlist against a reference netlist of the same level")
parser.add_argument("--design", required=True)
parser.add_argument("--reference", required=True, help="netlist taken as the golden")
parser.add_argument("--netlist", required=True)
parser.add_argument("--folder", required=True)
parser.add_argument("--clock", action="append", required=True, help="a clock port, once for each clock")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget in seconds")
parser.add_argument("liberty", nargs="+")
arguments = parser.parse_args()

# fill, decap and tap cells have no Liberty view and no pins, so the copies leave them out
physical = re.compile(r"^\s*(?:FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\(\s*\)\s*;\n", re.M)
for role, path in (("reference", arguments.reference), ("netlist", arguments.netlist)):
    text = open(path).read()
    if re.search(r"^\s*module\s+%s\b" % re.escape(arguments.design), text, re.M) is None:
        raise SystemExit("no module %s in %s" % (arguments.design, path))
    text, count = physical.subn("", text)
    connected = re.search(r"^\s*(?:FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\(\s*\.", text, re.M)
    if connected is not None:
        raise SystemExit("%s has a connected physical cell: %s" % (path, connected.group(0).strip()))
    open(os.path.join(arguments.folder, "in", role + ".v"), "w").write(text)
    print("%s: %d fill, decap and tap cells left out" % (path, count))

quoted = lambda names: "[%s]" % ", ".join("'%s'" % name for name in names)
job = [
    "input_paths: ['in/reference.v', 'in/netlist.v']",
    "verilog_design1_top: '%s'" % arguments.design,
    "verilog_design2_top: '%s'" % arguments.design,
    "liberty_files: %s" % quoted(os.path.realpath(path) for path in arguments.liberty),
    "registers: paired",
    "mode: strict",
    "clock: %s" % quoted(arguments.clock),
    "no_guess: true",
    "threads: %d" % arguments.threads,
    "budget_wall_s: %d" % arguments.budget,
    "report_json: report.json",
    "log_file: eqcheck.log",
]
open(os.path.join(arguments.folder, "job.yaml"), "w").write("\n".join(job) + "\n")
