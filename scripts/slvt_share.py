#!/usr/bin/env python3

import argparse
import collections
import pathlib
import re
import sys

LIMIT_PERCENT = 28.0

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
MACRO = re.compile(r"^fakeram\w+$")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_]\w*)\s*\(", re.S)


class CountError(Exception):
    pass


def verilog_modules(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        cells = collections.Counter()
        for statement in match.group(2).split(";"):
            found = INSTANCE.match(statement)
            if found and found.group(1) not in KEYWORDS:
                cells[found.group(1)] += 1
        modules[match.group(1)] = cells
    if not modules:
        raise CountError(f"{path}: no module found")
    return modules


def def_components(path):
    text = path.read_text()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not design or not section:
        raise CountError(f"{path}: no DESIGN or COMPONENTS section")
    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(entries) != int(section.group(1)):
        raise CountError(f"{path}: COMPONENTS says {section.group(1)} but {len(entries)} were read")
    return {design.group(1): collections.Counter(cell for _, cell in entries)}


def read_design(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CountError(f"{path} does not exist")
    if path.suffix == ".def":
        return def_components(path)
    return verilog_modules(path)


def top_module(modules):
    used = {cell for cells in modules.values() for cell in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CountError(f"cannot tell the top module among {sorted(tops)}")
    return tops[0]


def count(name, modules, blocks, totals, multiplier, trail=()):
    if name in trail:
        raise CountError(f"{name} instantiates itself")
    for cell, number in modules[name].items():
        weight = number * multiplier
        if cell in modules:
            count(cell, modules, blocks, totals, weight, trail + (name,))
        elif cell in blocks:
            block = blocks[cell]
            count(cell, block, blocks, totals, weight, trail + (name,))
        elif PHYSICAL.match(cell):
            totals["physical"] += weight
        elif MACRO.match(cell):
            totals["macro"] += weight
        else:
            flavour = FLAVOUR.search(cell)
            if not flavour:
                raise CountError(f"{cell} in {name} is neither a kit cell, a macro nor a block given by --block")
            totals[flavour.group(1)] += weight


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a netlist or DEF")
    parser.add_argument("design", help="netlist (.v) or placed design (.def)")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=FILE",
                        help="a hardened block's own netlist or DEF, counted once for each instance")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="percent")
    arguments = parser.parse_args()

    try:
        modules = read_design(arguments.design)
        blocks = {}
        for entry in arguments.block:
            name, _, path = entry.partition("=")
            block = read_design(path)
            if name not in block:
                raise CountError(f"{path} does not hold {name}")
            blocks[name] = block
        totals = collections.Counter()
        count(top_module(modules), modules, blocks, totals, 1)
    except (CountError, OSError) as error:
        print(f"slvt share: FAIL: {error}")
        return 1

    cells = totals["SL"] + totals["L"] + totals["R"] + totals["SRAM"]
    if cells == 0:
        print("slvt share: FAIL: no standard cells were found")
        return 1
    share = 100.0 * totals["SL"] / cells
    met = share <= arguments.limit
    print(f"cells {cells}: SLVT {totals['SL']}, LVT {totals['L']}, RVT {totals['R']}, SRAM {totals['SRAM']}"
          f" (left out: {totals['physical']} tap, fill and decap cells, {totals['macro']} macros)")
    print(f"slvt share: {share:.2f}% against at most {arguments.limit:g}%: {'PASS' if met else 'FAIL'}")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
