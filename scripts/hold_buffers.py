#!/usr/bin/env python3

import argparse
import collections
import re
import sys

from layout_def import Layout, LayoutError, is_block, is_physical, read_lef

LIMIT_PERCENT = 8.0

# timing repair names its hold buffers hold<N>, and a buffer that an ECO inserts by name must take the same prefix to
# be counted; the kit's delay cells are HB1xp67 to HB4xp67 in each threshold voltage
HOLD_NAME = re.compile(r"^hold")
DELAY_CELL = re.compile(r"^HB\d+xp67_ASAP7_75t_(L|SL|R)$")


def is_hold_buffer(component):
    return bool(HOLD_NAME.match(component.name) or DELAY_CELL.match(component.master))


def tally(layout, macros):
    totals = collections.Counter()
    hold = {}
    for component in layout.components().values():
        macro = macros.get(component.master)
        if macro is None:
            raise LayoutError(f"{layout.path}: {component.name} is a {component.master}, which no LEF gives")
        if is_physical(macro):
            totals["physical"] += 1
        elif is_block(macro):
            totals["blocks"] += 1
            totals["block:" + component.master] += 1
        else:
            area = macro.width * macro.height
            totals["cells"] += 1
            totals["area"] += area
            if is_hold_buffer(component):
                hold[component.name] = (component.master, area)
    if not totals["cells"]:
        raise LayoutError(f"{layout.path}: no standard cell was found")
    return totals, hold


def describe(label, layout, totals, hold):
    area = sum(area for _, area in hold.values())
    share = 100.0 * area / totals["area"]
    print(f"{label} {layout.design} ({layout.path})")
    print(f"  standard cells {totals['cells']}, {totals['area']:.2f} um2 (left out: {totals['physical']} fill, "
          f"decap and tap cells, {totals['blocks']} macros and blocks)")
    print(f"  hold buffers {len(hold)}, {area:.2f} um2: {share:.2f}% of standard-cell area")
    masters = collections.Counter(master for master, _ in hold.values())
    for master, number in sorted(masters.items()):
        print(f"    {master:<24} {number:>6}")
    return area, share


def main():
    parser = argparse.ArgumentParser(description="area of hold buffers and delay cells over standard-cell area")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros, once a file")
    parser.add_argument("--start", metavar="DEF", help="the layout before the ECO, to give the share it added")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=DEF",
                        help="a hardened block's own layout, counted once for each instance, so that the share "
                             "covers the whole design")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="percent, which the share must stay under")
    arguments = parser.parse_args()

    try:
        macros = read_lef(arguments.lef)
        layout = Layout(arguments.def_file)
        totals, hold = tally(layout, macros)
        if arguments.start:
            start = Layout(arguments.start)
            if start.design != layout.design:
                raise LayoutError(f"{start.path} holds {start.design}, not {layout.design}")
            start_totals, start_hold = tally(start, macros)
        blocks = []
        for entry in arguments.block:
            name, _, path = entry.partition("=")
            block = Layout(path)
            if block.design != name:
                raise LayoutError(f"{block.path} holds {block.design}, not {name}")
            if not totals["block:" + name]:
                raise LayoutError(f"{layout.path} has no instance of {name}")
            blocks.append((name, block, *tally(block, macros)))
    except (LayoutError, OSError) as error:
        print(f"hold buffers: FAIL: {error}")
        return 1

    if arguments.start:
        describe("start", start, start_totals, start_hold)
    area, share = describe("layout", layout, totals, hold)
    if arguments.start:
        added = {name: entry for name, entry in hold.items() if name not in start_hold}
        added_area = sum(area for _, area in added.values())
        removed = len(set(start_hold) - set(hold))
        print(f"  added since the start: {len(added)} hold buffers, {added_area:.2f} um2 "
              f"({100.0 * added_area / totals['area']:.2f}% of standard-cell area), {removed} removed")
    for name, block, block_totals, block_hold in blocks:
        copies = totals["block:" + name]
        block_area = sum(area for _, area in block_hold.values())
        print(f"  with {copies} instances of {name} ({block.path}): {len(block_hold)} hold buffers and "
              f"{block_totals['cells']} cells each")
        totals["area"] += copies * block_totals["area"]
        area += copies * block_area
    if blocks:
        share = 100.0 * area / totals["area"]
        print(f"  whole design: hold buffers {area:.2f} um2 of {totals['area']:.2f} um2: {share:.2f}%")
    met = share < arguments.limit
    print(f"hold buffers: {share:.2f}% against under {arguments.limit:g}%: {'PASS' if met else 'FAIL'}")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
