#!/usr/bin/env python3

import argparse
import os
import pathlib
import re
import subprocess
import sys

LIMIT_PERCENT = 15.0
ANNOTATED_PERCENT = 95.0

WINDOWS = {
    "full": ("full_start_ns", "full_end_ns"),
    "quiet": ("quiet_start_ns", "quiet_end_ns"),
}

FIGURE_LINE = re.compile(r"^\s*FIGURE\s+(\w+)\s+(\S+)\s*$")
TIMESCALE_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


class PowerError(Exception):
    pass


def read_windows(log):
    figures = {}
    lines = pathlib.Path(log).read_text(errors="replace").splitlines()
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise PowerError(f"{log}: the workload run did not pass")
    for line in lines:
        match = FIGURE_LINE.match(line)
        if match:
            try:
                figures[match.group(1)] = float(match.group(2))
            except ValueError:
                raise PowerError(f"{log}: unreadable figure line: {line.strip()}")
    windows = {}
    for name, (start, end) in WINDOWS.items():
        if start not in figures or end not in figures:
            raise PowerError(f"{log}: the run printed no {start} or {end}")
        if figures[end] <= figures[start]:
            raise PowerError(f"{log}: the {name} window is empty ({figures[start]} to {figures[end]} ns)")
        windows[name] = (figures[start], figures[end])
    return windows


def vcd_tokens(handle):
    for line in handle:
        yield from line.split()


def cut_vcd(source, windows_ns, folder):
    # each window's dump holds the header, every value at the window's start and the changes inside it, with its
    # times counted from the start
    with open(source, errors="replace") as handle:
        header = []
        tokens = vcd_tokens(handle)
        unit_ns = None
        for token in tokens:
            header.append(token)
            if token == "$timescale":
                scale = []
                for part in tokens:
                    header.append(part)
                    if part == "$end":
                        break
                    scale.append(part)
                found = re.fullmatch(r"(\d+)\s*([munpf]?s)", "".join(scale))
                if not found:
                    raise PowerError(f"{source}: unreadable timescale {' '.join(scale)}")
                unit_ns = int(found.group(1)) * TIMESCALE_UNITS[found.group(2)]
            if token == "$enddefinitions":
                header.append(next(tokens))
                break
        if unit_ns is None:
            raise PowerError(f"{source}: no $timescale before $enddefinitions")

        bounds = {name: (round(start / unit_ns), round(end / unit_ns)) for name, (start, end) in windows_ns.items()}
        outputs = {name: open(folder / f"{name}.vcd", "w") for name in bounds}
        started = {name: False for name in bounds}
        values = {}
        time = 0
        dumping = False
        dumping_since = 0

        def emit(name, text):
            outputs[name].write(text + "\n")

        for name in bounds:
            emit(name, " ".join(header))

        def open_windows(now):
            for name, (start, end) in bounds.items():
                if not started[name] and now > start:
                    if not dumping or dumping_since > start:
                        raise PowerError(f"{source}: the dump is off at the start of the {name} window")
                    emit(name, "#0\n$dumpvars")
                    for code, value in values.items():
                        emit(name, value + code if len(value) == 1 else f"{value} {code}")
                    emit(name, "$end")
                    started[name] = True

        pending_vector = None
        for token in tokens:
            if pending_vector is not None:
                values[token] = pending_vector
                for name, (start, end) in bounds.items():
                    if started[name] and start < time <= end:
                        emit(name, f"{pending_vector} {token}")
                pending_vector = None
            elif token.startswith("#"):
                time = int(token[1:])
                open_windows(time)
                for name, (start, end) in bounds.items():
                    if started[name] and start < time <= end:
                        emit(name, f"#{time - start}")
            elif token[0] in "bBrR":
                pending_vector = token
            elif token[0] in "01xXzZ":
                code = token[1:]
                values[code] = token[0]
                for name, (start, end) in bounds.items():
                    if started[name] and start < time <= end:
                        emit(name, token)
            elif token in ("$dumpvars", "$dumpon"):
                if not dumping:
                    dumping = True
                    dumping_since = time
            elif token == "$dumpoff":
                dumping = False
                for name, (start, end) in bounds.items():
                    if start < time < end:
                        raise PowerError(f"{source}: the dump stops inside the {name} window")
            elif token in ("$dumpall", "$end"):
                continue
            elif token == "$comment":
                for part in tokens:
                    if part == "$end":
                        break
            else:
                raise PowerError(f"{source}: unreadable token {token!r} at time {time}")

        for name, (start, end) in bounds.items():
            if not started[name] or time < end:
                raise PowerError(f"{source}: the dump ends at {time * unit_ns:g} ns, before the {name} window ends")
            emit(name, f"#{end - start}")
            outputs[name].close()


def write_script(arguments, vcd, annotation, report):
    lines = [f"read_liberty {library}" for library in arguments.liberty]
    lines += [f"read_verilog {netlist}" for netlist in arguments.netlist]
    lines.append(f"link_design {arguments.top}")
    lines.append(f"read_sdc {arguments.sdc}")
    if arguments.spef:
        lines.append(f"read_spef {arguments.spef}")
    for entry in arguments.spef_path:
        instance, _, path = entry.partition("=")
        lines.append(f"read_spef -path {instance} {path}")
    lines.append(f"read_vcd -scope {arguments.scope} {vcd}")
    lines.append(f"report_activity_annotation > {annotation}")
    lines.append(f"report_power -digits 9 > {report}")
    return "\n".join(lines) + "\n"


def annotated_percent(annotation):
    counts = {}
    for line in pathlib.Path(annotation).read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
    if "unannotated" not in counts or sum(counts.values()) == 0:
        raise PowerError(f"{annotation}: no pin counts")
    return 100.0 * (sum(counts.values()) - counts["unannotated"]) / sum(counts.values())


def cell_power(report):
    rows = {}
    for line in pathlib.Path(report).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            try:
                rows[fields[0]] = float(fields[4])
            except ValueError:
                raise PowerError(f"{report}: unreadable row: {line.strip()}")
    for name in ("Total", "Macro", "Pad"):
        if name not in rows:
            raise PowerError(f"{report}: no {name} row")
    return rows["Total"] - rows["Macro"] - rows["Pad"]


def dump_plusargs(log, margin_ns=100.0):
    windows = read_windows(log)
    words = []
    for name, (start, end) in windows.items():
        words.append(f"+{name}_from_ns={max(0.0, start - margin_ns):g}")
        words.append(f"+{name}_to_ns={end + margin_ns:g}")
    return " ".join(words)


def main():
    # the dump harness takes its windows, with a margin, from the same workload on the RTL
    if len(sys.argv) == 3 and sys.argv[1] == "--plusargs":
        try:
            print(dump_plusargs(sys.argv[2]))
        except (PowerError, OSError) as error:
            print(f"idle power: FAIL: {error}", file=sys.stderr)
            return 1
        return 0

    parser = argparse.ArgumentParser(description="standard-cell power with every port quiet, as a share of full load")
    parser.add_argument("--log", required=True, help="log of the workload run that dumped the VCD")
    parser.add_argument("--vcd", required=True, help="value changes of that run on the final netlist")
    parser.add_argument("--scope", default="vdfe_tb/dut", help="the design's scope in the VCD")
    parser.add_argument("--top", default="vdfe_top")
    parser.add_argument("--netlist", action="append", required=True, help="final netlist of each level")
    parser.add_argument("--liberty", action="append", required=True, help="typical-corner Liberty, macros' too")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", help="parasitics of the top level")
    parser.add_argument("--spef-path", action="append", default=[], metavar="INSTANCE=FILE",
                        help="parasitics of one hardened block's instance")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--sta", default=os.environ.get("STA_EXE", "sta"), help="static timing analyser")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="percent")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    try:
        parasitics = [entry.partition("=")[2] for entry in arguments.spef_path]
        if arguments.spef:
            parasitics.append(arguments.spef)
        for path in [arguments.log, arguments.vcd, arguments.sdc] + arguments.netlist + arguments.liberty + parasitics:
            if not pathlib.Path(path).is_file():
                raise PowerError(f"{path} does not exist")
        windows = read_windows(arguments.log)
        cut_vcd(arguments.vcd, windows, folder)
        power = {}
        for name in windows:
            script = folder / f"{name}.tcl"
            annotation = folder / f"{name}.annotation.rpt"
            report = folder / f"{name}.power.rpt"
            script.write_text(write_script(arguments, folder / f"{name}.vcd", annotation, report))
            with open(folder / f"{name}.log", "w") as log:
                result = subprocess.run([arguments.sta, "-no_init", "-exit", str(script)],
                                        stdout=log, stderr=subprocess.STDOUT)
            if result.returncode != 0 or not report.is_file():
                raise PowerError(f"the power run of the {name} window failed: see {folder / (name + '.log')}")
            annotated = annotated_percent(annotation)
            if annotated < ANNOTATED_PERCENT:
                raise PowerError(f"the {name} window's dump gives the activity of {annotated:.1f}% of the pins, "
                                 f"under {ANNOTATED_PERCENT:g}%: is {arguments.scope} the design's scope?")
            power[name] = cell_power(report)
        if power["full"] <= 0:
            raise PowerError(f"full-load power is {power['full']} W")
    except (PowerError, OSError) as error:
        print(f"idle power: FAIL: {error}")
        return 1

    ratio = 100.0 * power["quiet"] / power["full"]
    met = ratio <= arguments.limit
    for name, (start, end) in windows.items():
        print(f"{name:5} window {start:g} to {end:g} ns: standard cells {power[name] * 1e3:.4f} mW")
    print(f"idle power: {ratio:.2f}% of full load against at most {arguments.limit:g}%: {'PASS' if met else 'FAIL'}")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
