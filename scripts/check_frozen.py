#!/usr/bin/env python3

import argparse
import sys

from layout_def import LayoutError, is_block, read_lef, read_start_and_layout

SHOWN = 5


def macros_of(layout, lef):
    macros = {}
    for name, component in layout.components().items():
        macro = lef.get(component.master)
        if macro is None:
            raise LayoutError(f"{layout.path}: {name} is a {component.master}, which no LEF gives")
        if is_block(macro):
            macros[name] = (f"{component.master} {component.status} ({component.x} {component.y}) "
                            f"{component.orientation}")
    return macros


# supply pins are the grid's own straps at the edge of the block, so they are held with it; a pin is its header and
# its ports, each port a placement and its shapes in any order
def supply_pins(layout):
    pins = {}
    for name, text in layout.pins().items():
        if "+ USE POWER" not in text and "+ USE GROUND" not in text:
            continue
        clauses = text.split(" + ")[1:]
        header = clauses[:clauses.index("PORT")] if "PORT" in clauses else []
        ports = []
        for clause in clauses[len(header):]:
            if clause == "PORT" or not ports:
                ports.append([])
            if clause != "PORT":
                ports[-1].append(clause)
        pins[name] = (tuple(sorted(header)), tuple(sorted(tuple(sorted(port)) for port in ports)))
    return pins


def compare_pins(before, after):
    faults = []
    for name in sorted(before.keys() | after.keys()):
        if name not in after or name not in before:
            faults.append(f"supply pin {name}: {'missing' if name not in after else 'added'}")
            continue
        if before[name] == after[name]:
            continue
        old = {clause for port in before[name][1] for clause in port} | set(before[name][0])
        new = {clause for port in after[name][1] for clause in port} | set(after[name][0])
        lost, gained = sorted(old - new), sorted(new - old)
        faults.append(f"supply pin {name}: {len(lost)} clauses missing and {len(gained)} added, for example "
                      + (f"missing {lost[0]}" if lost else f"added {gained[0]}" if gained else "ports regrouped"))
    return faults


def compare_macros(before, after):
    faults = []
    for name in sorted(before.keys() - after.keys()):
        faults.append(f"macro {name}: missing")
    for name in sorted(after.keys() - before.keys()):
        faults.append(f"macro {name}: added")
    for name in sorted(before.keys() & after.keys()):
        if before[name] != after[name]:
            faults.append(f"macro {name}: {before[name]} became {after[name]}")
    return faults


def compare_wires(before, after):
    faults = []
    for net in sorted(before.keys() | after.keys()):
        if net not in after or net not in before:
            faults.append(f"special net {net}: {'missing' if net not in after else 'added'}")
            continue
        lost = before[net] - after[net]
        gained = after[net] - before[net]
        if lost or gained:
            example = next(iter(lost or gained))
            faults.append(f"special net {net}: {sum(lost.values())} wires missing and {sum(gained.values())} added, "
                          f"for example {'missing' if lost else 'added'} {' '.join(example)[:160]}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="macros, supply pins and power grid of a layout against its start")
    parser.add_argument("def_file", metavar="DEF", help="layout after the ECO")
    parser.add_argument("--start", metavar="DEF", required=True, help="layout before the ECO")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros, once a file")
    arguments = parser.parse_args()

    try:
        lef = read_lef(arguments.lef)
        start, layout = read_start_and_layout(arguments.start, arguments.def_file)
        before_macros, after_macros = macros_of(start, lef), macros_of(layout, lef)
        before_pins, after_pins = supply_pins(start), supply_pins(layout)
        before_wires, after_wires = start.special_wires(), layout.special_wires()
    except (LayoutError, OSError) as error:
        print(f"frozen layout: FAIL: {error}")
        return 1

    if not before_macros or not before_pins or not any(before_wires.values()):
        print(f"frozen layout: FAIL: {start.path} has {len(before_macros)} macros, {len(before_pins)} supply pins "
              f"and {sum(sum(wires.values()) for wires in before_wires.values())} special wires, so the check would hold nothing")
        return 1

    print(f"{layout.design}: {layout.path} against {start.path}")
    results = [
        ("macros", len(before_macros), compare_macros(before_macros, after_macros)),
        ("supply pins", len(before_pins), compare_pins(before_pins, after_pins)),
        ("special wires", sum(sum(wires.values()) for wires in before_wires.values()),
         compare_wires(before_wires, after_wires)),
    ]
    failed = 0
    for label, count, faults in results:
        print(f"  {label:<14} {count:>7}  {'PASS' if not faults else 'FAIL'}")
        for fault in faults[:SHOWN]:
            print(f"    {fault}")
        if len(faults) > SHOWN:
            print(f"    and {len(faults) - SHOWN} more")
        failed += bool(faults)
    print(f"frozen layout: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
