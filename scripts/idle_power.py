#!/usr/bin/env python3

import argparse
import concurrent.futures
import gzip
import os
import pathlib
import re
import subprocess
import sys
import tomllib

LIMIT_PERCENT = 15.0
ANNOTATED_PERCENT = 95.0

# corners by name, supply and temperature of the kit's Liberty
JUDGED_CORNER = ("SS", 0.63, 100.0)
TYPICAL_CORNER = ("TT", 0.70, 25.0)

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


def liberty_corner(path):
    pattern = re.compile(r"^\s*nom_(voltage|temperature)\s*:\s*([-\d.eE+]+)\s*;")
    found = {}
    with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
        for number, line in enumerate(handle):
            match = pattern.match(line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if len(found) == 2 or number > 500:
                break
    if len(found) != 2:
        raise PowerError(f"{path}: no nom_voltage or nom_temperature in its header")
    return found["voltage"], found["temperature"]


def check_corner(libraries, corner):
    name, voltage, temperature = corner
    for library in libraries:
        read_voltage, read_temperature = liberty_corner(library)
        if abs(read_voltage - voltage) > 1e-6 or abs(read_temperature - temperature) > 1e-6:
            raise PowerError(f"{library} is characterised at {read_voltage:g} V and {read_temperature:g} C, "
                             f"not at {name} ({voltage:g} V, {temperature:g} C)")


def macro_power(limits):
    with open(limits, "rb") as handle:
        try:
            table = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise PowerError(f"{limits}: {error}")
    power = table.get("power", {}).get("macro_mw", {})
    if not power:
        raise PowerError(f"{limits}: no [power] macro_mw entries")
    for name, value in power.items():
        if not isinstance(value, (int, float)) or value < 0:
            raise PowerError(f"{limits}: unreadable macro_mw.{name} = {value!r}")
    return power


def write_script(arguments, corner, vcd, reports):
    lines = [f"read_liberty {library}" for library in corner["liberty"] + arguments.macro_liberty]
    lines += [f"read_verilog {netlist}" for netlist in arguments.netlist]
    lines.append(f"link_design {arguments.top}")
    lines.append(f"read_sdc {arguments.sdc}")
    if corner["spef"]:
        lines.append(f"read_spef {corner['spef']}")
    for entry in corner["spef_path"]:
        instance, _, path = entry.partition("=")
        lines.append(f"read_spef -path {instance} {path}")
    lines.append(f"read_vcd -scope {arguments.scope} {vcd}")
    lines.append(f"report_activity_annotation > {reports['annotation']}")
    lines.append(f"set macros [open {reports['macros']} w]")
    for name in arguments.macro_mw:
        lines.append(f"puts $macros \"{name} [llength [get_cells -hierarchical -quiet -filter \"ref_name == {name}\" *]]\"")
    lines.append("close $macros")
    lines.append(f"report_power -digits 9 > {reports['power']}")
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


def macro_counts(report, names):
    counts = {}
    for line in pathlib.Path(report).read_text().splitlines():
        fields = line.split()
        if len(fields) != 2 or fields[0] not in names or not fields[1].isdigit():
            raise PowerError(f"{report}: unreadable line: {line.strip()}")
        counts[fields[0]] = int(fields[1])
    for name in names:
        if not counts.get(name):
            raise PowerError(f"{report}: the design has no instance of {name}, whose power the limits give")
    return counts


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


def window_power(arguments, corner, window, folder):
    stem = f"{corner['name']}.{window}"
    reports = {kind: folder / f"{stem}.{kind}.rpt" for kind in ("annotation", "macros", "power")}
    script = folder / f"{stem}.tcl"
    script.write_text(write_script(arguments, corner, folder / f"{window}.vcd", reports))
    for report in reports.values():
        report.unlink(missing_ok=True)
    with open(folder / f"{stem}.log", "w") as log:
        result = subprocess.run([arguments.sta, "-no_init", "-exit", str(script)], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not all(report.is_file() for report in reports.values()):
        raise PowerError(f"the {corner['name']} power run of the {window} window failed: see {folder / (stem + '.log')}")
    annotated = annotated_percent(reports["annotation"])
    if annotated < ANNOTATED_PERCENT:
        raise PowerError(f"the {window} window's dump gives the activity of {annotated:.1f}% of the pins, "
                         f"under {ANNOTATED_PERCENT:g}%: is {arguments.scope} the design's scope?")
    return cell_power(reports["power"]), macro_counts(reports["macros"], arguments.macro_mw)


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

    parser = argparse.ArgumentParser(description="standard-cell power with every port quiet, as a share of full load, "
                                                 "judged at the slow corner")
    parser.add_argument("--log", required=True, help="log of the workload run that dumped the VCD")
    parser.add_argument("--vcd", required=True, help="value changes of that run on the final netlist")
    parser.add_argument("--scope", default="vdfe_tb/dut", help="the design's scope in the VCD")
    parser.add_argument("--top", default="vdfe_top")
    parser.add_argument("--netlist", action="append", required=True, help="final netlist of each level")
    parser.add_argument("--liberty", action="append", required=True,
                        help=f"standard-cell Liberty at {JUDGED_CORNER[0]}, the corner that is judged")
    parser.add_argument("--macro-liberty", action="append", default=[],
                        help="Liberty of the SRAMs, whose power is taken from the limits instead")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", help=f"parasitics of the top level at {JUDGED_CORNER[0]}")
    parser.add_argument("--spef-path", action="append", default=[], metavar="INSTANCE=FILE",
                        help=f"parasitics of one hardened block's instance at {JUDGED_CORNER[0]}")
    parser.add_argument("--typical-liberty", action="append", default=[],
                        help=f"standard-cell Liberty at {TYPICAL_CORNER[0]}, for a figure beside the judged one")
    parser.add_argument("--typical-spef", help=f"parasitics of the top level at {TYPICAL_CORNER[0]}")
    parser.add_argument("--typical-spef-path", action="append", default=[], metavar="INSTANCE=FILE",
                        help=f"parasitics of one hardened block's instance at {TYPICAL_CORNER[0]}")
    parser.add_argument("--limits", required=True, help="limits file whose [power] macro_mw gives each SRAM's power")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--sta", default=os.environ.get("STA_EXE", "sta"), help="static timing analyser")
    parser.add_argument("--jobs", type=int, default=1, help="power runs at a time")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="percent")
    arguments = parser.parse_args()

    corners = [{"name": JUDGED_CORNER[0], "corner": JUDGED_CORNER, "liberty": arguments.liberty,
                "spef": arguments.spef, "spef_path": arguments.spef_path}]
    if arguments.typical_liberty:
        corners.append({"name": TYPICAL_CORNER[0], "corner": TYPICAL_CORNER, "liberty": arguments.typical_liberty,
                        "spef": arguments.typical_spef, "spef_path": arguments.typical_spef_path})

    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    try:
        if len(corners) == 2 and (bool(arguments.spef) != bool(arguments.typical_spef)
                                  or len(arguments.spef_path) != len(arguments.typical_spef_path)):
            raise PowerError(f"the {TYPICAL_CORNER[0]} parasitics must cover the same levels as the "
                             f"{JUDGED_CORNER[0]} ones")
        inputs = [arguments.log, arguments.vcd, arguments.sdc, arguments.limits]
        inputs += arguments.netlist + arguments.macro_liberty
        for corner in corners:
            inputs += corner["liberty"] + [entry.partition("=")[2] for entry in corner["spef_path"]]
            inputs += [corner["spef"]] if corner["spef"] else []
        for path in inputs:
            if not pathlib.Path(path).is_file():
                raise PowerError(f"{path} does not exist")
        for corner in corners:
            check_corner(corner["liberty"], corner["corner"])
        arguments.macro_mw = macro_power(arguments.limits)
        windows = read_windows(arguments.log)
        cut_vcd(arguments.vcd, windows, folder)

        runs = [(corner, window) for corner in corners for window in windows]
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            futures = {(corner["name"], window): pool.submit(window_power, arguments, corner, window, folder)
                       for corner, window in runs}
            results = {key: future.result() for key, future in futures.items()}
        for corner in corners:
            if results[(corner["name"], "full")][0] <= 0:
                raise PowerError(f"full-load power at {corner['name']} is {results[(corner['name'], 'full')][0]} W")
    except (PowerError, OSError) as error:
        print(f"idle power: FAIL: {error}")
        return 1

    for corner in corners:
        for window, (start, end) in windows.items():
            power = results[(corner["name"], window)][0]
            print(f"{corner['name']} {window:5} window {start:g} to {end:g} ns: standard cells {power * 1e3:.4f} mW")

    # the kit's SRAM views are typical only, so their power is the limits' figure in both windows
    counts = results[(JUDGED_CORNER[0], "full")][1]
    sram_mw = sum(counts[name] * arguments.macro_mw[name] for name in counts)
    listed = ", ".join(f"{counts[name]} x {name} at {arguments.macro_mw[name]:g} mW" for name in counts)
    print(f"SRAMs (estimate, from {arguments.limits}): {listed}, {sram_mw:g} mW in each window, "
          f"not counted in the ratio")

    ratios = {corner["name"]: 100.0 * results[(corner["name"], "quiet")][0] / results[(corner["name"], "full")][0]
              for corner in corners}
    if TYPICAL_CORNER[0] in ratios:
        print(f"idle power at {TYPICAL_CORNER[0]} ({TYPICAL_CORNER[1]:g} V, {TYPICAL_CORNER[2]:g} C), not judged: "
              f"{ratios[TYPICAL_CORNER[0]]:.2f}% of full load")
    name, voltage, temperature = JUDGED_CORNER
    met = ratios[name] <= arguments.limit
    print(f"idle power at {name} ({voltage:g} V, {temperature:g} C): {ratios[name]:.2f}% of full load "
          f"against at most {arguments.limit:g}%: {'PASS' if met else 'FAIL'}")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
