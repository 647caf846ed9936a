#!/usr/bin/env python3
import argparse
import re
import sys

# targets of the specification, by level
TOP_LAYER = {"partition": "M6", "top": "M7"}
UTILIZATION = 0.53
SCAN_CHAINS = 4
PARTITION_ASPECT = 0.5
TOP_ASPECT_RANGE = (0.9, 1.1)
CHANNEL_MAX = 12.0

# tolerance on utilization
# the core is rounded up to four sites and two rows, which lowers utilization by up to one point, taps and
# endcaps add under half a point, and the repair of slew, load and timing during placement may add a tenth of the
# cell area, about four points, so the placed design must lie between 52% and 57%
UTILIZATION_RANGE = (0.52, 0.57)


def tcl_list(text):
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        elif char.isspace() and not depth:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if depth:
        raise ValueError("unbalanced braces in " + text[:40])
    if word:
        items.append(word)
    return items


# a level's settings may start from another level's by sourcing them, and then set their own
def read_settings(path):
    text = open(path).read()
    settings, at = {}, 0
    for match in re.finditer(r"^source (\S+)\s*$", text, re.M):
        settings.update(read_settings(match.group(1)))
    for match in re.finditer(r"^set (\w+) ", text, re.M):
        if match.start() < at:
            continue
        start = match.end()
        if text[start] == "{":
            depth, end = 0, start
            while True:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
                if depth == 0:
                    break
            settings[match.group(1)] = text[start + 1:end - 1]
        else:
            end = text.index("\n", start)
            settings[match.group(1)] = text[start:end].strip()
        at = end
    return settings


def read_lef(paths):
    macros, name = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": "", "pins": [], "directions": {}}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = words[1]
            elif name and words[0] == "RECT" and macros[name].get("in_pin"):
                macros[name]["pins"].append(tuple(float(value) for value in words[1:5]))
            elif name and words[0] == "PIN":
                macros[name]["in_pin"] = words[1] not in ("VDD", "VSS")
                pin = words[1]
            elif name and words[0] == "DIRECTION":
                macros[name]["directions"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] != name:
                macros[name]["in_pin"] = False
    return macros


def statements(section):
    for chunk in re.split(r"\n\s*- ", "\n" + section)[1:]:
        yield chunk.split(";")[0].split() if chunk.rstrip().endswith(";") else chunk.split()


def read_def(path):
    text = open(path).read()
    design = {"scale": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    scale = design["scale"]
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = [value / scale for value in die]
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    site = re.search(r"^ROW \S+ (\S+)", text, re.M).group(1)
    design["rows"] = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale) for x, y, count, _, step, _ in rows]
    design["site"] = site

    def section(name, needed=True):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match and needed:
            raise ValueError("the DEF has no %s section" % name)
        return match.group(1) if match else ""

    design["components"] = {}
    for words in statements(section("COMPONENTS")):
        name, master = words[0], words[1]
        status = next((word for word in words if word in ("PLACED", "FIXED", "FIRM", "COVER")), None)
        if status is None:
            raise ValueError("component %s is not placed" % name)
        at = words.index(status)
        design["components"][name] = {
            "master": master, "x": int(words[at + 2]) / scale, "y": int(words[at + 3]) / scale,
            "orient": words[at + 5]}

    design["pins"] = {}
    for words in statements(section("PINS")):
        pin = {"layers": [], "placed": None, "box": None}
        for at, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].append(words[at + 1])
                pin["box"] = [int(words[at + offset]) / scale for offset in (3, 4, 7, 8)]
            if word in ("PLACED", "FIXED"):
                pin["placed"] = (int(words[at + 2]) / scale, int(words[at + 3]) / scale)
            if word == "USE":
                pin["use"] = words[at + 1]
        design["pins"][words[0]] = pin

    design["blockages"] = []
    for words in statements(section("BLOCKAGES", needed=False)):
        numbers = [int(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
        design["blockages"].append({"soft": "SOFT" in words, "placement": "PLACEMENT" in words, "box": numbers[:4]})

    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section("SPECIALNETS")))

    design["nets"] = {}
    for words in statements(section("NETS")):
        terms = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        design["nets"][words[0]] = terms
    return design


def expand(items):
    names = []
    for item in items:
        match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", item)
        if match:
            first, last = int(match.group(2)), int(match.group(3))
            step = 1 if last >= first else -1
            names += ["%s[%d]" % (match.group(1), index) for index in range(first, last + step, step)]
        else:
            names.append(item)
    return names


def oriented_size(size, orient):
    return (size[1], size[0]) if orient in ("E", "W", "FE", "FW") else size


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan check of a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("lef", nargs="+")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    lef = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    level = settings["level"]
    failures = []

    def check(condition, text):
        print(("pass  " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    die_left, die_bottom, die_right, die_top = design["die"]
    die_width, die_height = die_right - die_left, die_top - die_bottom
    core_left = min(x for x, _, _ in design["rows"])
    core_bottom = min(y for _, y, _ in design["rows"])
    core_right = max(x + width for x, _, width in design["rows"])
    levels = sorted({y for _, y, _ in design["rows"]})
    row_height = min(b - a for a, b in zip(levels, levels[1:]))
    core_top = levels[-1] + row_height
    core_width, core_height = core_right - core_left, core_top - core_bottom

    def box(component):
        size = oriented_size(lef[component["master"]]["size"], component["orient"])
        return (component["x"], component["y"], component["x"] + size[0], component["y"] + size[1])

    missing = sorted({component["master"] for component in design["components"].values()} - set(lef))
    if missing:
        raise SystemExit("no LEF for " + " ".join(missing))
    blocks = {name: component for name, component in design["components"].items()
              if lef[component["master"]]["class"] == "BLOCK"}

    # utilization and shape
    if level == "partition":
        area = sum((box(component)[2] - box(component)[0]) * (box(component)[3] - box(component)[1])
                   for component in design["components"].values())
        utilization = area / (core_width * core_height)
        check(UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1],
              "utilization %.1f%% within %.0f%% to %.0f%% (target %.0f%%)" % (
                  100 * utilization, 100 * UTILIZATION_RANGE[0], 100 * UTILIZATION_RANGE[1], 100 * UTILIZATION))
        check(float(settings["core_utilization"]) == UTILIZATION,
              "settings size the core at %s" % settings["core_utilization"])
        aspect = core_height / core_width
        check(abs(aspect - PARTITION_ASPECT) <= 0.01 and float(settings["core_aspect"]) == PARTITION_ASPECT,
              "core %.2f x %.2f um, height over width %.3f, long side east-west" % (core_width, core_height, aspect))
    else:
        aspect = die_height / die_width
        check(TOP_ASPECT_RANGE[0] <= aspect <= TOP_ASPECT_RANGE[1],
              "die %.2f x %.2f um, near square (%.3f)" % (die_width, die_height, aspect))

    # keep-outs and macro orientation
    halo = float(settings["macro_halo"])
    cells = [box(component) for component in design["components"].values()
             if lef[component["master"]]["class"] == "CORE"]
    for name, component in sorted(blocks.items()):
        left, bottom, right, top = box(component)
        intruders = sum(1 for cell in cells if cell[0] < right + halo - 1e-6 and cell[2] > left - halo + 1e-6
                        and cell[1] < top + halo - 1e-6 and cell[3] > bottom - halo + 1e-6)
        check(intruders == 0, "%s: no cell within %.2f um of %s" % (name, halo, component["master"]))
        if level != "partition":
            continue
        width = lef[component["master"]]["size"][0]
        pins = lef[component["master"]]["pins"]
        pin_side = "west" if all(rect[2] <= 0.1 for rect in pins) else "east" if all(
            rect[0] >= width - 0.1 for rect in pins) else "other"
        faces = {("west", "N"): "west", ("west", "FS"): "west", ("west", "FN"): "east", ("west", "S"): "east",
                 ("east", "N"): "east", ("east", "FS"): "east", ("east", "FN"): "west", ("east", "S"): "west"}
        facing = faces.get((pin_side, component["orient"]), "other")
        room = left - core_left if facing == "west" else core_right - right if facing == "east" else 0
        check(room > 4 * halo, "%s: pins face %s, %.1f um of logic in front" % (name, facing, room))
        shielded = any(blockage["placement"] and blockage["soft"] and blockage["box"][2] <= left - halo + 1e-6
                       and blockage["box"][2] >= left - halo - 1e-3 for blockage in design["blockages"])
        check(shielded, "%s: soft placement blockage in front of the pin edge" % name)

    # pins
    expected = {}
    for edge in ("west", "east"):
        for group in tcl_list(settings["pins_" + edge]):
            expected.setdefault(edge, []).extend(expand(tcl_list(group)))
    south = (expand(tcl_list(settings["pins_south_west"])) + expand(tcl_list(settings["pins_south_centre"]))
             + expand(tcl_list(settings["pins_south_east"])))
    expected["south"] = south
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin.get("use") not in ("POWER", "GROUND")}
    listed = [name for names in expected.values() for name in names]
    check(sorted(listed) == sorted(signal_pins),
          "every signal pin is listed once in the settings (%d pins)" % len(signal_pins))
    for edge, names in expected.items():
        pins = [signal_pins[name] for name in names if name in signal_pins]
        boxes = [(pin["placed"][0] + pin["box"][0], pin["placed"][1] + pin["box"][1],
                  pin["placed"][0] + pin["box"][2], pin["placed"][1] + pin["box"][3]) for pin in pins]
        if edge == "west":
            on_edge = all(abs(box[0] - die_left) < 1e-6 for box in boxes)
        elif edge == "east":
            on_edge = all(abs(box[2] - die_right) < 1e-6 for box in boxes)
        else:
            on_edge = all(abs(box[1] - die_bottom) < 1e-6 for box in boxes)
        along = [pin["placed"][1] for pin in pins] if edge != "south" else [-pin["placed"][0] for pin in pins]
        ordered = all(a > b for a, b in zip(along, along[1:]))
        check(on_edge and ordered, "%d pins on the %s edge, in order" % (len(pins), edge))
    centre = [signal_pins[name]["placed"][0] for name in expand(tcl_list(settings["pins_south_centre"]))]
    spread = len(centre) * float(settings["pin_centre_pitch"])
    check(all(abs(x - (die_left + die_right) / 2) <= spread for x in centre),
          "%s at the south centre" % settings["pins_south_centre"])

    # routing layers
    top_layer = TOP_LAYER[level]
    highest = lambda layers: max(int(layer[1:]) for layer in layers)
    pin_layers = {layer for pin in design["pins"].values() for layer in pin["layers"]}
    check(settings["top_routing_layer"] == top_layer and highest(pin_layers | design["special_layers"]) <= int(top_layer[1:]),
          "routing to %s, pins and grid on %s at most" % (settings["top_routing_layer"], top_layer))

    # channels
    if level == "top":
        columns = sorted({box(component)[0] for component in blocks.values()})
        rows = sorted({box(component)[1] for component in blocks.values()})
        sample = box(next(iter(blocks.values())))
        gaps = [b - a - (sample[2] - sample[0]) for a, b in zip(columns, columns[1:])]
        gaps += [b - a - (sample[3] - sample[1]) for a, b in zip(rows, rows[1:])]
        check(gaps and all(0 < gap <= CHANNEL_MAX for gap in gaps),
              "channels %s um, at most %.0f um" % (" ".join("%.2f" % gap for gap in gaps), CHANNEL_MAX))

    # scan chains
    # each chain is traced in the netlist from scan_in through the SI and QN pins of its flops to scan_out,
    # passing the buffers and inverters that repair put on the way
    loads = {}
    for net, terms in design["nets"].items():
        for owner, pin in terms:
            loads.setdefault(net, []).append((owner, pin))
    net_of = {(owner, pin): net for net, terms in design["nets"].items() for owner, pin in terms}
    masters = {name: component["master"] for name, component in design["components"].items()}

    def next_stage(net, index):
        found, inversions, todo = [], {net: 0}, [net]
        while todo:
            current = todo.pop()
            for owner, pin in loads.get(current, []):
                if owner == "PIN" and pin == "scan_out[%d]" % index:
                    found.append(("PIN", inversions[current]))
                elif pin == "SI":
                    found.append((owner, inversions[current]))
                elif pin == "A" and re.match(r"(BUF|INV|HB)", masters.get(owner, "")):
                    output = net_of.get((owner, "Y"))
                    if output is not None and output not in inversions:
                        inversions[output] = inversions[current] + masters[owner].startswith("INV")
                        todo.append(output)
        return found

    def root_clock(owner, pin="CLK"):
        for _ in range(64):
            drivers = [(who, out) for who, out in design["nets"].get(net_of.get((owner, pin)), [])
                       if who == "PIN" or lef[masters[who]]["directions"].get(out) == "OUTPUT"]
            if len(drivers) != 1:
                return None
            owner, out = drivers[0]
            if owner == "PIN":
                return out
            if masters[owner].startswith("ICG"):
                pin = "CLK"
            elif re.match(r"(BUF|INV|HB)", masters[owner]):
                pin = "A"
            else:
                return None
        return None

    chains = int(settings["scan_chains"])
    first_port = int(settings["scan_first_port"])
    planned = tcl_list(settings["scan_clocks"])
    groups = list(zip(planned[0::2], (int(count) for count in planned[1::2])))
    check(chains == SCAN_CHAINS and sum(count for _, count in groups) == chains,
          "settings ask for %d chains: %s" % (chains, settings["scan_clocks"]))
    index, seen = first_port, set()
    for clock, count in groups:
        lengths = []
        for _ in range(count):
            net = net_of.get(("PIN", "scan_in[%d]" % index))
            length, inversions, ended, clocks = 0, 0, False, set()
            while net is not None:
                found = next_stage(net, index)
                if len(found) != 1 or found[0][0] in seen:
                    break
                owner, inverted = found[0]
                inversions += inverted
                if owner == "PIN":
                    ended = True
                    break
                seen.add(owner)
                clocks.add(root_clock(owner))
                length += 1
                inversions += 1
                net = net_of.get((owner, "QN"))
            check(ended and clocks == {clock}, "chain %d runs from scan_in[%d] to scan_out[%d] through %d flops on %s, %s" % (
                index, index, index, length, " ".join(sorted(str(name) for name in clocks)),
                "inverting" if inversions % 2 else "not inverting"))
            lengths.append(length)
            index += 1
        check(lengths and max(lengths) - min(lengths) <= 1,
              "%s chains balanced: %s" % (clock, " ".join(map(str, lengths))))
    flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    plain = [name for name, component in design["components"].items()
             if re.match(r"DFF[HL]Q", component["master"])]
    check(seen == flops and not plain, "all %d flops are scan flops on a chain (%d plain)" % (len(flops), len(plain)))

    print("floorplan check: %s" % ("FAIL, %d items" % len(failures) if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
