#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

TOLERANCE_PS = 2.0
CORNERS = ("SS", "FF")

# counts that a stand-alone session must leave at zero
STRUCTURE = [
    ("unlinked_cells", "cells without a timing view"),
    ("unannotated_nets", "loaded nets without parasitics"),
    ("unclocked_registers", "registers without a clock"),
    ("unconstrained_endpoints", "unconstrained endpoints"),
]
SLACKS = ("setup", "hold", "output_setup", "output_hold")

# (hand-off figure, corner, sign-off figure or item, judged); the file is exact only for setup at SS and hold at FF
COMPARISONS = [
    ("setup", "SS", "figure:setup_slack_{mode}_SS_ns", True),
    ("hold", "FF", "figure:hold_slack_{mode}_FF_ns", True),
    ("output_setup", "SS", "item:output_setup/{mode}/SS", True),
    ("output_hold", "FF", "item:output_hold/{mode}/FF", True),
    ("setup", "FF", "figure:setup_slack_{mode}_FF_ns", False),
    ("hold", "SS", "figure:hold_slack_{mode}_SS_ns", False),
]
ITEM = re.compile(r"^(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns\b")


class Fault(Exception):
    pass


def read_signoff(path):
    try:
        report = json.loads(path.read_text())
        slack = report["checks"]["slack"]
        figures = {name: entry["value"] for name, entry in slack["figures"].items()}
        items = {item["name"]: item["text"] for item in slack["items"]}
    except FileNotFoundError:
        raise Fault(f"{path}: no sign-off report")
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise Fault(f"{path}: not a sign-off report with a slack check ({error})")
    return figures, items


def signoff_ps(source, mode, figures, items):
    kind, name = source.split(":", 1)
    name = name.format(mode=mode)
    if kind == "figure":
        if name not in figures:
            raise Fault(f"sign-off figure {name} is missing")
        value = figures[name]
        if not isinstance(value, (int, float)):
            raise Fault(f"sign-off figure {name} is not a number: {value}")
        return name, value * 1000.0
    if name not in items:
        raise Fault(f"sign-off item {name} is missing")
    match = ITEM.match(items[name])
    if not match:
        raise Fault(f"sign-off item {name} is not parsed: {items[name]}")
    return name, float(match.group(1)) * 1000.0


def read_figures(path):
    if not path.is_file():
        partial = path.with_name("figures.part")
        if partial.is_file():
            raise Fault(f"{path.parent}: the timing run stopped early, see figures.part and the log beside it")
        raise Fault(f"{path}: no figures, the timing run did not run")
    figures, ended = {}, False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split(maxsplit=2)
        if not words:
            continue
        if ended:
            raise Fault(f"{path}:{number}: line after the end mark")
        if words == ["end"]:
            ended = True
            continue
        if len(words) < 2 or words[0] in figures:
            raise Fault(f"{path}:{number}: not parsed: {line}")
        if words[0] not in SLACKS and words[0] not in dict(STRUCTURE):
            raise Fault(f"{path}:{number}: unknown figure {words[0]}")
        try:
            value = float(words[1])
        except ValueError:
            raise Fault(f"{path}:{number}: {words[0]} is not a number: {words[1]}")
        figures[words[0]] = (value, words[2] if len(words) > 2 else "")
    if not ended:
        raise Fault(f"{path}: no end mark")
    missing = [name for name in SLACKS + tuple(dict(STRUCTURE)) if name not in figures]
    if missing:
        raise Fault(f"{path}: missing {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Compare the slack of the hand-off views with sign-off's.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", type=pathlib.Path, required=True, help="the level's sign-off report.json")
    parser.add_argument("--figures", type=pathlib.Path, required=True, help="folder with MODE.CORNER/figures.txt")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    arguments = parser.parse_args()

    passed = failed = 0
    faults = []
    try:
        signoff_figures, signoff_items = read_signoff(arguments.report)
    except Fault as fault:
        signoff_figures = signoff_items = None
        faults.append(str(fault))

    print(f"hand-off timing of {arguments.level} against {arguments.report} (ps, tolerance {TOLERANCE_PS:g})")
    print(f"{'mode':<6} {'corner':<6} {'figure':<14} {'sign-off':>10} {'hand-off':>10} {'difference':>10}  result")
    for mode in arguments.modes:
        handoff = {}
        for corner in CORNERS:
            try:
                handoff[corner] = read_figures(arguments.figures / f"{mode}.{corner.lower()}" / "figures.txt")
            except Fault as fault:
                faults.append(str(fault))
                continue
            for name, label in STRUCTURE:
                value, note = handoff[corner][name]
                if value != 0:
                    faults.append(f"{mode} {corner}: {value:g} {label} {note}".rstrip())

        for figure, corner, source, judged in COMPARISONS:
            if corner not in handoff or signoff_figures is None:
                if judged:
                    failed += 1
                    print(f"{mode:<6} {corner:<6} {figure:<14} {'':>10} {'missing':>10} {'':>10}  FAIL")
                continue
            try:
                name, reference = signoff_ps(source, mode, signoff_figures, signoff_items)
            except Fault as fault:
                faults.append(f"{mode} {corner}: {fault}")
                continue
            value = handoff[corner][figure][0]
            difference = value - reference
            if not judged:
                result = "info"
            elif abs(difference) <= TOLERANCE_PS:
                result = "PASS"
                passed += 1
            else:
                result = "FAIL"
                failed += 1
            print(f"{mode:<6} {corner:<6} {figure:<14} {reference:>10.3f} {value:>10.3f} {difference:>+10.3f}  {result}")

    for fault in faults:
        failed += 1
        print(f"FAIL {fault}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
