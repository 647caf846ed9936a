#!/usr/bin/env python3

import argparse
import pathlib
import sys

PARTITIONS = [f"u_port{port}" for port in range(8)]

# limits in ps; "min" figures must reach the limit, "max" figures must stay within it, "info" figures are shown only
SLACK = [
    ("setup_slack", "setup, all paths"),
    ("hold_slack", "hold, all paths"),
    ("setup_into_partitions", "setup into partition inputs"),
    ("hold_into_partitions", "hold into partition inputs"),
    ("setup_out_of_partitions", "setup out of partition outputs"),
    ("hold_out_of_partitions", "hold out of partition outputs"),
    ("setup_dp_clk_en", "setup from dp_clk_en, into a partition's root clock gate"),
]
CLOCK = [
    ("skew", "max", 100.0, "skew, registers of both levels, gated included"),
    ("insertion", "max", 595.0, "insertion delay, registers, gated included"),
    ("skew_with_srams", "info", 100.0, "skew, registers and SRAM clock pins"),
    ("insertion_with_srams", "info", 595.0, "insertion delay, with SRAM clock pins"),
    ("skew_free_running", "info", 100.0, "skew, registers on no clock gate"),
    ("insertion_free_running", "info", 595.0, "insertion delay, registers on no clock gate"),
]
BUDGET = [
    ("partition_clock", "max", 250.0, "T, clock arrival at {}"),
    ("partition_insertion", "max", 250.0, "I, insertion inside {}"),
    ("partition_window", "max", 50.0, "top registers of {}, furthest from T + I"),
]
STRUCTURE = [
    ("partitions", "equal", len(PARTITIONS), "partitions linked from their netlist"),
    ("sram_clock_pins", "equal", 2 * len(PARTITIONS), "SRAM clock pins"),
    ("unlinked_cells", "max", 0, "cells without a timing view"),
    ("nets_missing_from_spef", "max", 0, "nets missing from their level's parasitics"),
    ("unannotated_nets", "max", 0, "loaded nets the timer left without parasitics"),
    ("unclocked_registers", "max", 0, "registers without a clock"),
]
COUNTS = {name for name, _, _, _ in STRUCTURE}
NOTES = {"gated_registers"}


def rows():
    for name, kind, limit, label in STRUCTURE:
        yield name, kind, limit, label
    for name, label in SLACK:
        yield name, "min", 0.0, label
    for name, kind, limit, label in CLOCK:
        yield name, kind, limit, label
    for partition in PARTITIONS:
        for name, kind, limit, label in BUDGET:
            yield f"{name}:{partition}", kind, limit, label.format(partition)


def read_figures(path):
    figures = {}
    errors = []
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split(maxsplit=2)
        if not words:
            continue
        if words == ["end"]:
            ended = True
            continue
        if ended:
            errors.append(f"{path}:{number}: line after the end mark")
            continue
        if len(words) < 2:
            errors.append(f"{path}:{number}: no value: {line}")
            continue
        name, value = words[0], words[1]
        note = words[2] if len(words) > 2 else ""
        if name in figures:
            errors.append(f"{path}:{number}: {name} given twice")
            continue
        try:
            figures[name] = (float(value), note)
        except ValueError:
            figures[name] = (None, note)
            if value != "none":
                errors.append(f"{path}:{number}: value of {name} is not a number: {value}")
    if not ended:
        errors.append(f"{path}: no end mark, so the timing run stopped early")
    return figures, errors


def judge(kind, value, limit):
    if kind == "min":
        return value >= limit
    if kind == "max":
        return value <= limit
    if kind == "equal":
        return value == limit
    return None


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing figures of one corner.")
    parser.add_argument("--corner", required=True)
    parser.add_argument("reports", type=pathlib.Path, help="folder with figures.txt and paths.txt")
    arguments = parser.parse_args()

    # a run that stopped leaves its figures so far under another name, which are shown but cannot pass
    path = arguments.reports / "figures.txt"
    if not path.is_file():
        path = arguments.reports / "figures.part"
    if not path.is_file():
        print(f"flat timing {arguments.corner}: FAIL, no figures in {arguments.reports}, see the log there")
        print("0 passed, 1 failed")
        return 1
    figures, errors = read_figures(path)

    passed = failed = 0
    known = set(NOTES)
    print(f"flat timing at {arguments.corner.upper()} (ps)")
    print(f"{'figure':<50} {'value':>9} {'limit':>9}  result")
    for name, kind, limit, label in rows():
        known.add(name)
        value, note = figures.get(name, (None, ""))
        bound = {"min": ">=", "max": "<=", "equal": "=", "info": "<="}[kind] + f"{limit:g}"
        if value is None:
            verdict = False
            shown = "missing" if name not in figures else "none"
        else:
            verdict = judge(kind, value, limit)
            shown = f"{value:g}" if name in COUNTS else f"{value:.1f}"
        if verdict is None:
            result = "info"
        elif verdict:
            result = "PASS"
            passed += 1
        else:
            result = "FAIL"
            failed += 1
        print(f"{label:<50} {shown:>9} {bound:>9}  {result}")

    for name in sorted(set(figures) - known):
        errors.append(f"{path}: unknown figure {name}")
    if errors:
        failed += 1
        for error in errors:
            print(f"FAIL {error}")

    print()
    print("worst paths")
    for name, _ in SLACK:
        value, note = figures.get(name, (None, ""))
        print(f"  {name}: {'none' if value is None else f'{value:.1f}'} {note}")
    for name in sorted(NOTES):
        if name in figures:
            print(f"  {name}: {figures[name][0]:g} {figures[name][1]}")
    if "skew" in figures:
        print(f"  skew: {figures['skew'][1]}")
    print(f"  full paths: {arguments.reports / 'paths.txt'}")
    print()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
