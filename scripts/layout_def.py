import collections
import pathlib
import re

# fill and decap cells are CLASS CORE SPACER in the kit's LEF, taps and row ends CORE WELLTAP
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}

Component = collections.namedtuple("Component", "name master status x y orientation")
Macro = collections.namedtuple("Macro", "kind width height")


class LayoutError(Exception):
    pass


def read_lef(paths):
    macros = {}
    for path in paths:
        path = pathlib.Path(path)
        if not path.is_file():
            raise LayoutError(f"{path} does not exist")
        name = kind = size = None
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                name, kind, size = words[1], None, None
            elif name and words[0] == "CLASS" and kind is None:
                kind = " ".join(words[1:])
            elif name and words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise LayoutError(f"{path}:{number}: unparsed SIZE line: {line.strip()}")
                size = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:] == [name]:
                if kind is None or size is None:
                    raise LayoutError(f"{path}: macro {name} has no CLASS or SIZE")
                macros[name] = Macro(kind, *size)
                name = None
    if not macros:
        raise LayoutError("no LEF macro was read")
    return macros


def is_physical(macro):
    return macro.kind in PHYSICAL_CLASSES or macro.kind.startswith("ENDCAP")


def is_block(macro):
    return macro.kind.split()[0] in ("BLOCK", "PAD", "RING")


class Layout:
    def __init__(self, path):
        self.path = pathlib.Path(path)
        if not self.path.is_file():
            raise LayoutError(f"{self.path} does not exist")
        self.text = self.path.read_text(errors="replace")
        self.design = self._single(r"^\s*DESIGN\s+(\S+)\s*;")
        self.units = int(self._single(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;"))

    def _single(self, pattern):
        found = re.findall(pattern, self.text, re.M)
        if len(found) != 1:
            raise LayoutError(f"{self.path}: expected one match of {pattern!r}, found {len(found)}")
        return found[0]

    def section(self, name):
        found = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", self.text, re.M | re.S)
        if not found:
            raise LayoutError(f"{self.path}: no {name} section")
        statements = [" ".join(part.split()) for part in found.group(2).split(";")]
        statements = [statement for statement in statements if statement]
        if len(statements) != int(found.group(1)):
            raise LayoutError(f"{self.path}: {name} says {found.group(1)} but {len(statements)} were read")
        for statement in statements:
            if not statement.startswith("- "):
                raise LayoutError(f"{self.path}: unparsed {name} entry: {statement[:80]}")
        return statements

    def components(self):
        placement = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
        components = {}
        for statement in self.section("COMPONENTS"):
            words = statement.split()
            if len(words) < 3:
                raise LayoutError(f"{self.path}: unparsed component: {statement[:80]}")
            found = placement.search(statement)
            if found:
                status, x, y, orientation = found.group(1), int(found.group(2)), int(found.group(3)), found.group(4)
            elif "+ UNPLACED" in statement:
                status, x, y, orientation = "UNPLACED", None, None, None
            else:
                raise LayoutError(f"{self.path}: component without placement: {statement[:80]}")
            if words[1] in components:
                raise LayoutError(f"{self.path}: component {words[1]} given twice")
            components[words[1]] = Component(words[1], words[2], status, x, y, orientation)
        return components

    def pins(self):
        pins = {}
        for statement in self.section("PINS"):
            pins[statement.split()[1]] = statement
        return pins

    def vias(self):
        if not re.search(r"^\s*VIAS\s+\d+\s*;", self.text, re.M):
            return {}
        statements = self.section("VIAS")
        return {statement.split()[1]: " ".join(statement.split()[2:]) for statement in statements}

    def special_wires(self):
        # each wire segment is keyed by its layer, width, shape and points, and a via by its definition, so that a
        # via given another name in one file still matches
        vias = self.vias()
        wiring = {"ROUTED", "FIXED", "COVER", "SHIELD"}
        shapes = {"RECT", "POLYGON", "VIA"}
        nets = {}
        for statement in self.section("SPECIALNETS"):
            words = statement.split()
            name = words[1]
            segments = collections.Counter()
            current = None
            last = [None, None]
            index = 2
            while index < len(words):
                word = words[index]
                following = words[index + 1] if index + 1 < len(words) else ""
                if word == "NEW" or (word == "+" and following in wiring | shapes):
                    if current:
                        segments[tuple(current)] += 1
                    current = [following] if following in shapes else []
                    last = [None, None]
                    index += 1 if word == "NEW" else 2
                    if following == "SHIELD":
                        index += 1
                    continue
                if word == "+" and following not in ("SHAPE", "MASK", "STYLE"):
                    if current:
                        segments[tuple(current)] += 1
                    current = None
                    index += 1
                    continue
                if current is None:
                    index += 1
                    continue
                if word == "(":
                    end = words.index(")", index)
                    point = words[index + 1:end]
                    for axis in (0, 1):
                        if point[axis] == "*":
                            if last[axis] is None:
                                raise LayoutError(f"{self.path}: '*' without a previous point in {name}")
                            point[axis] = last[axis]
                    last = point[:2]
                    current.append("(" + " ".join(point) + ")")
                    index = end + 1
                    continue
                current.append(f"via[{vias[word]}]" if word in vias else word)
                index += 1
            if current:
                segments[tuple(current)] += 1
            nets[name] = segments
        return nets


def read_start_and_layout(start_path, layout_path):
    """The layouts before and after an ECO, which must hold the same design in the same units."""
    start = Layout(start_path)
    layout = Layout(layout_path)
    if start.design != layout.design or start.units != layout.units:
        raise LayoutError(f"{start.path} holds {start.design} in {start.units} units a micron, "
                          f"{layout.path} {layout.design} in {layout.units}")
    return start, layout
