#!/usr/bin/env python3
"""Which DRC windows the sign-off runs drew, from the window layouts that each run leaves in its drc folder."""

import argparse
import glob
import json
import math
import os
import sys

import klayout.db as db


# a window's layout holds the die's outline and the shapes of the cells and wires that reach into the window, a
# little beyond its edges; the window is placed by the centre of its largest layer that stays near its size, since
# a few small shapes of a cell at its edge can sit far from the centre
def window_centres(folder, size):
    centres = []
    for path in sorted(glob.glob(os.path.join(folder, "window*.gds"))):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        largest = None
        for layer in layout.layer_indexes():
            box = top.dbbox(layer)
            if box.empty() or box.width() > 1.5 * size or box.height() > 1.5 * size:
                continue
            if largest is None or box.area() > largest.area():
                largest = box
        if largest is None:
            raise SystemExit(f"drc windows: FAIL: {path} holds no layer of a window's size")
        centres.append((largest.center().x, largest.center().y))
    return centres


def seed_order(folder):
    digits = "".join(character for character in folder if character.isdigit())
    return (int(digits) if digits else 0, folder)


def die_size(path):
    units = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"] and units:
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    raise SystemExit(f"drc windows: FAIL: {path}: DIEAREA is not a rectangle")
                return (numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units
    raise SystemExit(f"drc windows: FAIL: {path} gives no die")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for its die")
    parser.add_argument("--size", type=float, default=10.0)
    parser.add_argument("--missing", action="store_true", help="list the windows that no run drew")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    arguments = parser.parse_args()
    arguments.die = die_size(arguments.def_file)

    columns = math.ceil(arguments.die[0] / arguments.size - 1e-6)
    rows = math.ceil(arguments.die[1] / arguments.size - 1e-6)
    drawn = set()
    for folder in sorted(arguments.folders, key=seed_order):
        # only a finished run whose drc passed counts, and a window layout is written before the deck runs on it
        report_path = os.path.join(os.path.dirname(os.path.normpath(folder)), "report.json")
        try:
            with open(report_path) as report_file:
                status = json.load(report_file)["checks"]["drc"]["status"]
        except (OSError, ValueError, KeyError) as error:
            print(f"drc windows: FAIL: {report_path}: no drc result ({error})")
            return 1
        if status != "pass":
            print(f"drc windows: FAIL: {folder}: drc {status}")
            return 1
        centres = window_centres(folder, arguments.size)
        if not centres:
            print(f"drc windows: FAIL: {folder} holds no window layout")
            return 1
        # the die is cut into equal windows of about the nominal size
        windows = {(int(x // (arguments.die[0] / columns)), int(y // (arguments.die[1] / rows))) for x, y in centres}
        if len(windows) != len(centres):
            print(f"drc windows: FAIL: {folder}: {len(centres)} window layouts fall on {len(windows)} windows")
            return 1
        new = len(windows - drawn)
        drawn |= windows
        print(f"{folder}: {len(centres)} windows, {new} not drawn before, {len(drawn)} of {columns * rows} so far")

    missing = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in drawn]
    if arguments.missing:
        for column, row in missing:
            width = arguments.die[0] / columns
            height = arguments.die[1] / rows
            print(f"not drawn: column {column}, row {row}: x {column * width:.1f} to {(column + 1) * width:.1f} um, "
                  f"y {row * height:.1f} to {(row + 1) * height:.1f} um")
    verdict = "PASS" if not missing else "FAIL"
    print(f"drc windows: {verdict}: {len(drawn)} of {columns * rows} windows drawn, {len(missing)} not")
    return 0 if not missing else 1


if __name__ == "__main__":
    sys.exit(main())
