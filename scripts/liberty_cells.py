import gzip
import re


# pin directions, registers and macros of the libraries
def read_libraries(paths):
    cells = {}
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?([\w$]+)(?:\[\d+\])?\"?\s*\)")
    direction_pattern = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
    state_pattern = re.compile(r"^\s*(?:ff|latch|ff_bank|latch_bank|statetable)\s*\(|^\s*clock_gating_integrated_cell\s*:")
    macro_pattern = re.compile(r"^\s*is_macro_cell\s*:\s*true")
    for path in paths:
        cell = None
        pin = None
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as file:
            for line in file:
                match = cell_pattern.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "state": False, "macro": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = direction_pattern.match(line)
                if match and pin is not None:
                    cell["pins"].setdefault(pin, match.group(1))
                    continue
                if state_pattern.match(line):
                    cell["state"] = True
                elif macro_pattern.match(line):
                    cell["macro"] = True
    return cells
