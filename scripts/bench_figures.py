#!/usr/bin/env python3

import math
import pathlib
import re
import sys

BOUNDS = {
    "latency_cycles": ("max", 13),
    "symbols_per_kcycle": ("min", 1000),
}

USAGE = "usage: bench_figures.py LOG_OR_FOLDER..."

FIGURE_LINE = re.compile(r"^\s*FIGURE\s+(\w+)\s+(\S+)\s*$")


def log_files(arguments):
    files = []
    for argument in arguments:
        path = pathlib.Path(argument)
        if path.is_dir():
            files.extend(sorted(path.rglob("*.log")))
        elif path.is_file():
            files.append(path)
        else:
            raise FileNotFoundError(f"{argument} does not exist")
    if not files:
        raise FileNotFoundError("no log files were given")
    return files


def read_figures(files):
    figures = {}
    errors = []
    for path in files:
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            if "FIGURE" not in line.split()[:1]:
                continue
            match = FIGURE_LINE.match(line)
            value = None
            if match:
                try:
                    value = float(match.group(2))
                except ValueError:
                    pass
            if value is None or not math.isfinite(value):
                errors.append(f"{path}:{number}: unreadable figure line: {line.strip()}")
                continue
            figures.setdefault(match.group(1), []).append((value, f"{path}:{number}"))
    return figures, errors


def main(arguments):
    if not arguments or arguments[0] in ("-h", "--help"):
        print(USAGE)
        return 2
    try:
        files = log_files(arguments)
    except FileNotFoundError as error:
        print(f"FAIL bench figures: {error}")
        return 1
    figures, errors = read_figures(files)
    failed = len(errors)
    for error in errors:
        print(f"FAIL {error}")
    for name, (kind, bound) in BOUNDS.items():
        if name not in figures:
            print(f"FAIL {name}: not printed by any run ({len(files)} logs read)")
            failed += 1
            continue
        for value, where in figures[name]:
            met = value <= bound if kind == "max" else value >= bound
            relation = "<=" if kind == "max" else ">="
            print(f"{'PASS' if met else 'FAIL'} {name} {value:g} {relation} {bound} ({where})")
            failed += not met
    print(f"bench figures: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
