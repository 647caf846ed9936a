#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser(description="mutants of the B1 change, each of which some bench run must fail")
parser.add_argument("--design", required=True, help="design file of the changed RTL and bench")
parser.add_argument("--mutants", required=True, help="file of mutants: name, file, text and replacement")
parser.add_argument("--runs", nargs="+", required=True, help="plusargs of the bench runs that may kill a mutant")
parser.add_argument("--simulator", required=True, help="command that compiles and runs the bench, given its top and files")
parser.add_argument("--out", required=True)
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
arguments = parser.parse_args()

design = json.load(open(arguments.design))
period = design["clocks"][0]["period_ns"]


# mutants
# each is one line 'NAME | FILE | TEXT | REPLACEMENT', and TEXT must stand exactly once in FILE
def read_mutants(path):
    mutants = []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split(" | ")]
        if len(fields) != 4:
            sys.exit("%s:%d: not NAME | FILE | TEXT | REPLACEMENT" % (path, number))
        mutants.append(fields)
    return mutants


def prepare(name, replace):
    folder = os.path.join(arguments.out, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    files = []
    for path in design["files"] + design["bench"]["files"]:
        if replace is not None and path == replace[0]:
            text = open(path).read()
            if text.count(replace[1]) != 1:
                return folder, None, "the text stands %d times in %s" % (text.count(replace[1]), path)
            copy = os.path.join(folder, os.path.basename(path))
            open(copy, "w").write(text.replace(replace[1], replace[2]))
            files.append(copy)
        else:
            files.append(path)
    models = sorted(os.path.join("rtl/models", name) for name in os.listdir("rtl/models"))
    return folder, models + files, None


def run(folder, files, plusargs):
    log_path = os.path.join(folder, re.sub(r"\W+", "_", plusargs.strip("+")) + ".log")
    command = arguments.simulator.split() + ["--top", design["bench"]["top"]] + files + plusargs.split() + \
        ["+period_ns=%g" % period]
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            return "hung", log_path
    lines = [line for line in open(log_path, errors="replace").read().splitlines() if line.strip()]
    passed = status == 0 and lines and lines[-1].strip() == "BENCH PASS" and \
        not any("BENCH FAIL" in line for line in lines)
    return ("passed" if passed else "failed"), log_path


def judge(mutant):
    name, path, text, replacement = mutant
    folder, files, fault = prepare(name, None if name == "none" else (path, text, replacement))
    if fault:
        return name, "error", fault
    results = [(plusargs,) + run(folder, files, plusargs) for plusargs in arguments.runs]
    failed = [plusargs for plusargs, state, _ in results if state != "passed"]
    if name == "none":
        return name, ("error" if failed else "clean"), "runs failing without a mutant: %s" % " ".join(failed)
    return name, ("killed" if failed else "survived"), "failed: %s" % (" ".join(failed) or "none")


os.makedirs(arguments.out, exist_ok=True)
mutants = [["none", "", "", ""]] + read_mutants(arguments.mutants)
with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
    verdicts = list(pool.map(judge, mutants))
for name, verdict, detail in verdicts:
    print("mutant %s: %s (%s)" % (name, verdict, detail))
killed = sum(verdict == "killed" for _, verdict, _ in verdicts)
bad = [name for name, verdict, _ in verdicts if verdict not in ("killed", "clean")]
print("mutants of the B1 change: %d of %d killed" % (killed, len(mutants) - 1))
if bad:
    print("mutants b1: FAIL: %s" % ", ".join(bad))
    sys.exit(1)
print("mutants b1: PASS")
