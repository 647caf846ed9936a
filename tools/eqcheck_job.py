#!/usr/bin/env python3
import argparse
import os
import re

parser = argparse.ArgumentParser(description="eqcheck job for a netlist against its reference")
parser.add_argument("--design", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--folder", required=True)
parser.add_argument("--clocks", required=True, help="comma-separated clock ports")
parser.add_argument("--constants", default="", help="comma-separated port=value")
parser.add_argument("--removed", default="scan_out", help="output removed from both designs")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget in seconds")
parser.add_argument("liberty", nargs="+")
arguments = parser.parse_args()

text = open(arguments.netlist).read()

# fill, decap and tap cells of a placed netlist have no Liberty view and no pins, so the copy leaves them out
physical = re.compile(r"^\s*(?:FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\(\s*\)\s*;\n", re.M)
text, physical_count = physical.subn("", text)
connected = re.search(r"^\s*(?:FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\(\s*\.", text, re.M)
if connected is not None:
    raise SystemExit("%s has a connected physical cell: %s" % (arguments.netlist, connected.group(0).strip()))
if physical_count:
    print("%s: %d fill, decap and tap cells left out" % (arguments.netlist, physical_count))

# the netlist copy loses the removed output, which becomes an inner wire
header = re.search(r"module %s\s*\((.*?)\);" % re.escape(arguments.design), text, re.S)
if header is None:
    raise SystemExit("no module %s in %s" % (arguments.design, arguments.netlist))
ports = [port.strip() for port in header.group(1).split(",")]
if arguments.removed not in ports:
    raise SystemExit("%s has no port %s" % (arguments.netlist, arguments.removed))
ports.remove(arguments.removed)
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
declaration = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+%s\s*;" % re.escape(arguments.removed), re.M)
text, count = declaration.subn(lambda match: "%swire%s %s;" % (match.group(1), match.group(2) or "", arguments.removed), text)
if count != 1:
    raise SystemExit("%s declares %s %d times" % (arguments.netlist, arguments.removed, count))
open(os.path.join(arguments.folder, "in", "netlist.v"), "w").write(text)

constants = dict(pair.split("=") for pair in arguments.constants.split(",") if pair)
quoted = lambda names: "[%s]" % ", ".join("'%s'" % name for name in names)
job = [
    "input_paths:",
    "  - ['in/reference.v', 'in/reference.v.boxes']",
    "  - ['in/netlist.v', 'in/reference.v.boxes']",
    "verilog_design1_top: '%s'" % arguments.design,
    "verilog_design2_top: '%s'" % arguments.design,
    "liberty_files: %s" % quoted(os.path.realpath(path) for path in arguments.liberty),
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    "clock: %s" % quoted(arguments.clocks.split(",")),
    "constants: {%s}" % ", ".join("%s: %s" % item for item in constants.items()),
    "hints: ['in/stages']",
    "threads: %d" % arguments.threads,
    "budget_wall_s: %d" % arguments.budget,
    "report_json: report.json",
    "log_file: eqcheck.log",
]
if len(arguments.clocks.split(",")) > 1:
    job.append("control_rule: off")
open(os.path.join(arguments.folder, "job.yaml"), "w").write("\n".join(job) + "\n")
