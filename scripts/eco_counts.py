#!/usr/bin/env python3

import argparse
import collections
import sys

from layout_def import LayoutError, is_block, is_physical, read_lef, read_start_and_layout


# an ECO may move at most this share of a partition's existing instances; the top has no such bound
LIMIT_PERCENT = {"partition": 3.0, "top": None}


def split(layout, macros):
    cells = {}
    physical = 0
    for name, component in layout.components().items():
        macro = macros.get(component.master)
        if macro is None:
            raise LayoutError(f"{layout.path}: {name} is a {component.master}, which no LEF gives")
        if is_physical(macro):
            physical += 1
        elif not is_block(macro):
            cells[name] = component
    return cells, physical


def main():
    parser = argparse.ArgumentParser(description="instances that an ECO moved, added, resized and removed")
    parser.add_argument("def_file", metavar="DEF", help="layout after the ECO")
    parser.add_argument("--start", metavar="DEF", required=True, help="layout before the ECO")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros, once a file")
    parser.add_argument("--level", choices=sorted(LIMIT_PERCENT), required=True)
    parser.add_argument("--limit", type=float, help="percent of the existing instances that may move")
    arguments = parser.parse_args()

    try:
        macros = read_lef(arguments.lef)
        start, layout = read_start_and_layout(arguments.start, arguments.def_file)
        before, before_physical = split(start, macros)
        after, after_physical = split(layout, macros)
    except (LayoutError, OSError) as error:
        print(f"eco counts: FAIL: {error}")
        return 1

    # a resized cell whose origin or orientation also changed counts as moved too
    kept = before.keys() & after.keys()
    moved = [name for name in kept
             if (before[name].status, before[name].x, before[name].y, before[name].orientation)
             != (after[name].status, after[name].x, after[name].y, after[name].orientation)]
    resized = [name for name in kept if before[name].master != after[name].master]
    added = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    existing = len(before)
    share = 100.0 * len(moved) / existing

    print(f"{layout.design}: {layout.path} against {start.path}")
    print(f"  existing instances {existing} (fill, decap and tap cells and macros aside)")
    print(f"  moved    {len(moved):>6}  {share:.2f}% of existing, "
          f"{len(set(moved) & set(resized))} of them also resized")
    print(f"  resized  {len(resized):>6}")
    print(f"  added    {len(added):>6}")
    print(f"  removed  {len(removed):>6}")
    print(f"  fill, decap and tap cells {before_physical} before, {after_physical} after")
    masters = collections.Counter(after[name].master for name in added)
    for master, number in masters.most_common(8):
        print(f"    added {master:<24} {number:>6}")
    for name in sorted(moved)[:5]:
        print(f"    moved {name}: ({before[name].x} {before[name].y}) {before[name].orientation} to "
              f"({after[name].x} {after[name].y}) {after[name].orientation}")
    for name in sorted(removed)[:5]:
        print(f"    removed {name} ({before[name].master})")

    limit = arguments.limit if arguments.limit is not None else LIMIT_PERCENT[arguments.level]
    if limit is None:
        print(f"eco counts: {len(moved)} moved, {len(added)} added, {len(resized)} resized, no bound at this level")
        return 0
    met = share <= limit
    print(f"eco counts: {len(moved)} of {existing} moved ({share:.2f}%) against at most {limit:g}%: "
          f"{'PASS' if met else 'FAIL'}")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
