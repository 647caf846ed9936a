#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

SOURCE = re.compile(r"^\s*source\s+/opt/signoff/sdc\.tcl\s*$")
REFERENCE = re.compile(r"^(\s*)set (\w+) \[at_mean_arrival (\w+)\]\s*$")
DELAY = re.compile(r"^(\s*)set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (\S+) (\S.*)$")
VARIABLE = re.compile(r"^\s*set (\w+) ")
LEFTOVER = re.compile(r"at_mean_arrival|mean_clock_arrival|/opt/signoff|reference_pin|\{\*\}")

# the timer counts a delay with a reference pin from that pin's late clock arrival on a -max path and its early
# arrival on a -min path, for inputs and outputs alike
LATENCY = {"max": "max_latency", "min": "min_latency"}
SIGN = {"input": "+", "output": "-"}


class Fault(Exception):
    pass


def read_latencies(path):
    clocks, held, ended = {}, [], False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if ended:
            raise Fault(f"{path}:{number}: line after the end mark")
        if words == ["end"]:
            ended = True
        elif words[0] == "clock" and len(words) == 5:
            try:
                early, late = float(words[3]), float(words[4])
            except ValueError:
                raise Fault(f"{path}:{number}: arrival is not a number: {line}")
            if words[1] in clocks:
                raise Fault(f"{path}:{number}: {words[1]} given twice")
            clocks[words[1]] = (words[2], early, late)
        elif words[0] == "held_gate" and len(words) == 2:
            held.append(words[1])
        else:
            raise Fault(f"{path}:{number}: unknown line: {line}")
    if not ended:
        raise Fault(f"{path}: no end mark, so the timing run stopped early")
    if not clocks:
        raise Fault(f"{path}: no clock")
    return clocks, held


def latency_block(slow, fast, held):
    lines = [
        "# clock trees",
        "# the trees are built, and the derates model on-chip variation",
        "set_propagated_clock [all_clocks]",
        "set_operating_conditions -analysis_type on_chip_variation",
    ]
    if held:
        lines += [
            "",
            "# clock gates",
            "# this mode holds the SE pin of these clock gates at 1, which keeps them open. The timer passes no rising",
            "# edge through an ICG held so and leaves the registers behind it untimed, so SE is set to 0 here: ENA is",
            "# then free, and the clock reaches the registers as through an open gate.",
            "set_case_analysis 0 [get_pins {",
        ]
        lines += [f"  {pin}" for pin in held]
        lines.append("}]")
    lines += [
        "",
        "# reference latencies",
        "# port delays count from the clock arrival at the register nearest the mean arrival of its clock, in ps: its",
        "# late arrival at SS for -max delays and its early arrival at FF for -min delays. The file therefore gives",
        "# setup at SS and hold at FF as sign-off does. At other corners it reads pessimistic on input paths and",
        "# optimistic on output paths, by the difference in clock latency between the corners.",
    ]
    for clock in sorted(slow):
        lines.append(f"# {clock} at SS: {slow[clock][0]}")
        lines.append(f"# {clock} at FF: {fast[clock][0]}")
    values = {
        "max_latency": {clock: slow[clock][2] for clock in slow},
        "min_latency": {clock: fast[clock][1] for clock in fast},
    }
    for name, clocks in values.items():
        pairs = " ".join(f"{clock} {time:.3f}" for clock, time in sorted(clocks.items()))
        lines.append(f"array set {name} {{{pairs}}}")
    return lines


# a delay is a number, or a variable that an earlier line of the file sets, such as a budget derived from the period
def delay_term(delay, variables):
    if delay.startswith("$"):
        return delay if delay[1:] in variables else None
    try:
        float(delay)
    except ValueError:
        return None
    return delay


def convert(sdc, slow, fast, held, header):
    references, used, variables = {}, set(), set()
    out, sourced = [header], False
    for number, line in enumerate(sdc.read_text().splitlines(), 1):
        if SOURCE.match(line):
            if sourced:
                raise Fault(f"{sdc}:{number}: the sign-off procedures are sourced twice")
            sourced = True
            out += latency_block(slow, fast, held)
            continue
        match = REFERENCE.match(line)
        if match:
            indent, variable, clock = match.groups()
            if clock not in slow or clock not in fast:
                raise Fault(f"{sdc}:{number}: no latency of {clock} at both corners")
            references[variable] = clock
            used.add(clock)
            out.append(f"{indent}set {variable} {clock}")
            continue
        match = DELAY.match(line)
        if match:
            indent, kind, variable, side, delay, rest = match.groups()
            if delay_term(delay, variables) is None:
                raise Fault(f"{sdc}:{number}: delay is neither a number nor a variable set above: {line.strip()}")
            time = f"[expr {{{delay} {SIGN[kind]} ${LATENCY[side]}(${variable})}}]"
            out.append(f"{indent}set_{kind}_delay -clock ${variable} -{side} {time} {rest}")
            continue
        code = "" if line.lstrip().startswith("#") else line
        match = VARIABLE.match(code)
        if match:
            variables.add(match.group(1))
        if LEFTOVER.search(code):
            raise Fault(f"{sdc}:{number}: line not converted: {line.strip()}")
        out.append(line)
    if not sourced:
        raise Fault(f"{sdc}: the sign-off procedures are never sourced, so there is nothing to convert")
    if not references:
        raise Fault(f"{sdc}: no at_mean_arrival")
    return out, used


def main():
    parser = argparse.ArgumentParser(description="Write a stand-alone SDC with the reference latencies as numbers.")
    parser.add_argument("--sdc", type=pathlib.Path, required=True, help="the flow's constraints of one mode")
    parser.add_argument("--slow", type=pathlib.Path, required=True, help="latencies measured at SS")
    parser.add_argument("--fast", type=pathlib.Path, required=True, help="latencies measured at FF")
    parser.add_argument("--layout", required=True, help="the layout the latencies were measured on")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    try:
        slow, slow_held = read_latencies(arguments.slow)
        fast, fast_held = read_latencies(arguments.fast)
        if set(slow) != set(fast):
            raise Fault(f"the corners measured different clocks: {sorted(slow)} and {sorted(fast)}")
        if slow_held != fast_held:
            raise Fault("the corners held different clock gates open")
        header = (f"# generated by scripts/handoff_sdc.py from {arguments.sdc} and the clock latencies that "
                  f"scripts/handoff_latency.tcl measured on {arguments.layout}")
        lines, used = convert(arguments.sdc, slow, fast, slow_held, header)
    except Fault as fault:
        print(f"hand-off SDC: FAIL: {fault}")
        return 1

    part = arguments.out.with_name(arguments.out.name + ".part")
    part.write_text("\n".join(lines) + "\n")
    part.replace(arguments.out)
    print(f"hand-off SDC: {arguments.out}, latencies of {', '.join(sorted(used))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
