#!/usr/bin/env python3
import argparse
import bisect
import csv
import fnmatch
import os
import re
import sys

# Model against flat slack at the north and AXI ports (ps). The model is a
# table of the same timing graph, so once the flat slack's reconvergence
# credit is left out, only the interpolation between its slew and load steps
# and the rounding of its figures part the two, by a few ps. A derate missing
# from either side would show as 5% of a clock-to-output of about 500 ps.
TOLERANCE_PS = 10.0

TIMED_PORTS = ["work_*", "cpl_*", "axi_*"]
NORTH_PORTS = ["work_*", "cpl_*"]

# INTERFACES
# The first pattern that matches a port gives its clock and kind. The models
# are written in functional mode, so:
# - a reset enters its synchronizer asynchronously and is bounded to one
#   period of its clock with no hold check, so it needs a setup check only,
# - a scan input has the same bound in this mode, so it too needs a setup
#   check only,
# - scan_en and test_mode are held at 0 in this mode and need no arc,
# - a clock needs its pulse width and period checks.
INTERFACES = [
    ("core_clk", "core_clk", "clock"),
    ("reg_clk", "reg_clk", "clock"),
    ("core_rst_n", "core_clk", "reset"),
    ("reg_rst_n", "reg_clk", "reset"),
    ("scan_en", None, "static"),
    ("test_mode", None, "static"),
    ("scan_in[[]*", "core_clk", "scan"),
    ("scan_out[[]11]", "reg_clk", "data"),
    ("scan_out[[]*", "core_clk", "data"),
    ("reg_*", "reg_clk", "data"),
    ("work_*", "core_clk", "data"),
    ("cpl_*", "core_clk", "data"),
    ("axi_*", "core_clk", "data"),
]

# Cells that pass a constant on, and the tie cells that make one.
PASS_CELLS = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_")
TIE_CELLS = re.compile(r"^TIE(HI|LO)\w*_ASAP7_")

LIMIT = 20


class CannotRun(Exception):
    pass


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0].strip('"') if self.args else ""

    def value(self, key, default=None):
        return self.attributes.get(key, default)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\n", " \n", text)
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise CannotRun(f"{path}:{line_of(text, position)}: unreadable text")
        position = match.end()
        if not match.group(0).isspace():
            tokens.append((match.group(0), match.start()))
    if position != len(text):
        raise CannotRun(f"{path}:{line_of(text, position)}: unreadable text")

    def fail(index, what):
        offset = tokens[index][1] if index < len(tokens) else len(text)
        raise CannotRun(f"{path}:{line_of(text, offset)}: {what}")

    def expect(index, token):
        if index >= len(tokens) or tokens[index][0] != token:
            fail(index, f"expected '{token}'")
        return index + 1

    def statements(index, group):
        while index < len(tokens) and tokens[index][0] != "}":
            name = tokens[index][0]
            if not re.match(r"^[A-Za-z_][\w.]*$", name):
                fail(index, f"unexpected '{name}'")
            index += 1
            if index < len(tokens) and tokens[index][0] == ":":
                if index + 2 >= len(tokens) or tokens[index + 2][0] != ";":
                    fail(index, f"attribute {name} has no single value")
                group.attributes[name] = tokens[index + 1][0].strip('"')
                index += 3
            elif index < len(tokens) and tokens[index][0] == "(":
                index += 1
                args = []
                while index < len(tokens) and tokens[index][0] != ")":
                    if tokens[index][0] != ",":
                        args.append(tokens[index][0])
                    index += 1
                index = expect(index, ")")
                if index < len(tokens) and tokens[index][0] == "{":
                    child = Group(name, args)
                    index = statements(index + 1, child)
                    index = expect(index, "}")
                    group.groups.append(child)
                else:
                    index = expect(index, ";")
                    group.attributes.setdefault(name, args)
            else:
                fail(index, f"statement {name} is neither an attribute nor a group")
        return index

    root = Group("file", [])
    index = statements(0, root)
    if index != len(tokens):
        fail(index, "unmatched '}'")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CannotRun(f"{path}: {len(libraries)} library groups, not one")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.name(), {}) if group.name() != "scalar" else {}
        if group.name() not in templates and group.name() != "scalar":
            raise CannotRun(f"table template {group.name()} is not defined")
        self.variables = [template.get(f"variable_{axis}") for axis in (1, 2)]
        self.indices = []
        for axis in (1, 2):
            key = f"index_{axis}"
            source = group.value(key) or template.get(key)
            self.indices.append(numbers(" ".join(source)) if source else None)
        values = group.value("values")
        if not values:
            raise CannotRun(f"a {group.kind} table has no values")
        self.rows = [numbers(row) for row in values]
        first, second = self.indices
        if first is None:
            if len(self.rows) != 1 or len(self.rows[0]) != 1:
                raise CannotRun(f"a {group.kind} table has values but no index")
        elif second is None:
            self.rows = [[value] for value in numbers(" ".join(values))]
            if len(self.rows) != len(first):
                raise CannotRun(f"a {group.kind} table has {len(self.rows)} values for {len(first)} indices")
        elif len(self.rows) != len(first) or any(len(row) != len(second) for row in self.rows):
            raise CannotRun(f"a {group.kind} table does not match its {len(first)} by {len(second)} index")

    def lookup(self, point):
        def position(index, value):
            if len(index) == 1:
                return 0, 0.0
            segment = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
            low, high = index[segment], index[segment + 1]
            return segment, (value - low) / (high - low)

        first, second = self.indices
        if first is None:
            return self.rows[0][0]
        for variable in self.variables[:1 if second is None else 2]:
            if variable not in point:
                raise CannotRun(f"a table is indexed by {variable}, which the check does not give")
        x = point[self.variables[0]]
        i, fx = position(first, x)
        if second is None:
            column = [row[0] for row in self.rows]
            return column[i] + fx * (column[min(i + 1, len(column) - 1)] - column[i])
        y = point[self.variables[1]]
        j, fy = position(second, y)
        i1 = min(i + 1, len(first) - 1)
        j1 = min(j + 1, len(second) - 1)
        low = self.rows[i][j] + fy * (self.rows[i][j1] - self.rows[i][j])
        high = self.rows[i1][j] + fy * (self.rows[i1][j1] - self.rows[i1][j])
        return low + fx * (high - low)


class Model:
    def __init__(self, path, cell_name):
        self.path = path
        library = read_liberty(path)
        self.comment = library.value("comment", "")
        templates = {template.name(): template.attributes for template in library.children("lu_table_template")}
        cells = [cell for cell in library.children("cell") if cell.name() == cell_name]
        if len(cells) != 1:
            raise CannotRun(f"{path}: no cell {cell_name}")
        # A bus holds one pin group a bit, named with its index.
        pins = [(pin, pin.value("direction")) for pin in cells[0].children("pin")]
        for bus in cells[0].children("bus"):
            if bus.children("timing"):
                raise CannotRun(f"{path}: bus {bus.name()} has timing of its own, which is not read")
            for pin in bus.children("pin"):
                if not re.match(rf"^{re.escape(bus.name())}\[\d+\]$", pin.name()):
                    raise CannotRun(f"{path}: bus {bus.name()} holds pin {pin.name()}, not one bit")
                pins.append((pin, pin.value("direction", bus.value("direction"))))
        self.pins = {}
        for pin, direction in pins:
            arcs = []
            for timing in pin.children("timing"):
                tables = {table.kind: Table(table, templates) for table in timing.groups}
                arcs.append({
                    "related": timing.value("related_pin", ""),
                    "type": timing.value("timing_type", "combinational"),
                    # The writer puts the early times in the groups with an sdf_cond.
                    "early": timing.value("sdf_cond") is not None,
                    "tables": tables,
                })
            self.pins[pin.name()] = {"direction": direction, "arcs": arcs}

    def arcs(self, pin, kind, clock):
        return [arc for arc in self.pins[pin]["arcs"] if arc["type"] == kind and arc["related"] == clock]


# LEF
def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", lambda match: " " * len(match.group(0)), text)
    tokens = [(match.group(0), match.start()) for match in re.finditer(r'"[^"]*"|[^\s;]+|;', text)]
    index = 0

    def fail(what):
        offset = tokens[index][1] if index < len(tokens) else len(text)
        raise CannotRun(f"{path}:{line_of(text, offset)}: {what}")

    def statement():
        nonlocal index
        words = []
        while index < len(tokens) and tokens[index][0] != ";":
            words.append(tokens[index][0])
            index += 1
        if index >= len(tokens):
            fail("statement without ';'")
        index += 1
        return words

    macro = None
    while index < len(tokens):
        word = tokens[index][0]
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            statement()
        elif word == "UNITS":
            index += 1
            while index < len(tokens) and tokens[index][0] != "END":
                statement()
            index += 2
        elif word == "MACRO":
            if macro is not None:
                fail("a second MACRO")
            macro = {"name": tokens[index + 1][0], "size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": {}}
            index += 2
            while index < len(tokens) and tokens[index][0] != "END":
                word = tokens[index][0]
                if word in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                    statement()
                elif word == "SIZE":
                    words = statement()
                    if len(words) != 4 or words[2] != "BY":
                        fail("SIZE is not 'SIZE w BY h'")
                    macro["size"] = (float(words[1]), float(words[3]))
                elif word == "ORIGIN":
                    words = statement()
                    macro["origin"] = (float(words[1]), float(words[2]))
                elif word == "PIN":
                    name = tokens[index + 1][0]
                    index += 2
                    pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
                    while index < len(tokens) and tokens[index][0] != "END":
                        word = tokens[index][0]
                        if word == "DIRECTION":
                            pin["direction"] = statement()[1]
                        elif word == "USE":
                            pin["use"] = statement()[1]
                        elif word == "SHAPE":
                            statement()
                        elif word == "PORT":
                            index += 1
                            layer = None
                            while index < len(tokens) and tokens[index][0] != "END":
                                words = statement()
                                if words[0] == "LAYER":
                                    layer = words[1]
                                elif words[0] == "RECT" and layer and len(words) == 5:
                                    pin["shapes"].add((layer, *(float(value) for value in words[1:])))
                                else:
                                    fail(f"pin {name}: unread port statement {' '.join(words)}")
                            index += 1
                        else:
                            fail(f"pin {name}: unread statement {word}")
                    if index + 1 >= len(tokens) or tokens[index + 1][0] != name:
                        fail(f"pin {name} does not end with END {name}")
                    index += 2
                    if name in macro["pins"]:
                        fail(f"pin {name} is given twice")
                    macro["pins"][name] = pin
                elif word == "OBS":
                    index += 1
                    layer = None
                    while index < len(tokens) and tokens[index][0] != "END":
                        words = statement()
                        if words[0] == "LAYER":
                            layer = words[1]
                        elif words[0] == "RECT" and layer and len(words) == 5:
                            macro["obstructions"].setdefault(layer, []).append(tuple(float(value) for value in words[1:]))
                        else:
                            fail(f"unread obstruction statement {' '.join(words)}")
                    index += 1
                else:
                    fail(f"unread macro statement {word}")
            index += 2
        elif word == "END" and index + 1 < len(tokens) and tokens[index + 1][0] == "LIBRARY":
            index += 2
        else:
            fail(f"unread statement {word}")
    if macro is None or macro["size"] is None:
        raise CannotRun(f"{path}: no MACRO with a SIZE")
    return macro


# DEF
# Pin shapes are given relative to the pin's placement, which its
# orientation turns and flips.
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


def read_def_pins(path):
    units = None
    die = None
    statements = []
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(points) != 4:
                        raise CannotRun(f"{path}:{number}: the die is not a rectangle")
                    die = tuple(points)
                elif words[0] == "PINS":
                    inside = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if words[0] == "-":
                statements.append((number, words[1:]))
            elif statements:
                statements[-1][1].extend(words)
            else:
                raise CannotRun(f"{path}:{number}: unread line in PINS")
    if units is None or die is None or not inside:
        raise CannotRun(f"{path}: no units, die area or PINS section")

    pins = {}
    for number, words in statements:
        name = words[0]
        pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
        ports = []
        index = 1
        while index < len(words):
            word = words[index]
            if word == ";":
                index += 1
                continue
            if word != "+":
                raise CannotRun(f"{path}:{number}: pin {name}: unread '{word}'")
            key = words[index + 1]
            if key in ("NET", "DIRECTION", "USE"):
                if key != "NET":
                    pin[key.lower()] = words[index + 2]
                index += 3
            elif key == "SPECIAL":
                index += 2
            elif key == "PORT":
                ports.append({"shapes": [], "place": None})
                index += 2
            elif key == "LAYER":
                if not ports:
                    ports.append({"shapes": [], "place": None})
                layer = words[index + 2]
                index += 3
                while words[index] != "(":
                    if words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        index += 2
                    else:
                        raise CannotRun(f"{path}:{number}: pin {name}: unread '{words[index]}'")
                corners = words[index:index + 8]
                if corners[0] != "(" or corners[3] != ")" or corners[4] != "(" or corners[7] != ")":
                    raise CannotRun(f"{path}:{number}: pin {name}: a shape is not two points")
                ports[-1]["shapes"].append((layer, int(corners[1]), int(corners[2]), int(corners[5]), int(corners[6])))
                index += 8
            elif key in ("PLACED", "FIXED", "COVER"):
                if not ports:
                    ports.append({"shapes": [], "place": None})
                place = words[index + 2:index + 7]
                if place[0] != "(" or place[3] != ")" or place[4] not in ORIENTATIONS:
                    raise CannotRun(f"{path}:{number}: pin {name}: unread placement")
                ports[-1]["place"] = (int(place[1]), int(place[2]), place[4])
                index += 7
            else:
                raise CannotRun(f"{path}:{number}: pin {name}: unread '+ {key}'")
        for port in ports:
            if port["place"] is None or not port["shapes"]:
                raise CannotRun(f"{path}:{number}: pin {name} has a port without a placed shape")
            x, y, orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            for layer, x1, y1, x2, y2 in port["shapes"]:
                (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
                pin["shapes"].add((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
        if not ports:
            raise CannotRun(f"{path}:{number}: pin {name} has no shape")
        if name in pins:
            raise CannotRun(f"{path}:{number}: pin {name} is given twice")
        pins[name] = pin
    return units, die, pins


# NETLIST
NETLIST_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[()\[\]{}:;,.=]", re.S)


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    position = 0
    for match in NETLIST_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group(0)
        if not (token.isspace() or token.startswith("//") or token.startswith("/*")):
            tokens.append((token, match.start()))
    if position != len(text):
        raise CannotRun(f"{path}:{line_of(text, position)}: unreadable text")
    index = 0

    def fail(what):
        offset = tokens[index][1] if index < len(tokens) else len(text)
        raise CannotRun(f"{path}:{line_of(text, offset)}: {what}")

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            fail("unexpected end")
        token = tokens[index][0]
        if expected is not None and token != expected:
            fail(f"expected '{expected}', found '{token}'")
        index += 1
        return token

    def net():
        name = take()
        if index < len(tokens) and tokens[index][0] == "[":
            take("[")
            bit = take()
            take("]")
            name = f"{name}[{bit}]"
        return name.lstrip("\\")

    def nets():
        if tokens[index][0] == "{":
            take("{")
            found = [net()]
            while tokens[index][0] == ",":
                take(",")
                found.append(net())
            take("}")
            return found
        if tokens[index][0] == ")":
            return []
        return [net()]

    take("module")
    if take() != top:
        fail(f"the module is not {top}")
    take("(")
    while take() != ")":
        pass
    take(";")
    ports = {}
    instances = []
    assigns = []
    while True:
        word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            bits = None
            if tokens[index][0] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                bits = range(min(low, high), max(low, high) + 1)
            names = [take().lstrip("\\")]
            while tokens[index][0] == ",":
                take(",")
                names.append(take().lstrip("\\"))
            take(";")
            if word != "wire":
                for name in names:
                    for bit in (bits if bits is not None else [None]):
                        ports[name if bit is None else f"{name}[{bit}]"] = word
        elif word == "assign":
            left = net()
            take("=")
            right = net()
            take(";")
            assigns.append((left, right))
        else:
            name = take().lstrip("\\")
            take("(")
            pins = {}
            while tokens[index][0] != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = nets()
                take(")")
                if tokens[index][0] == ",":
                    take(",")
            take(")")
            take(";")
            instances.append((word, name, pins))
    if index != len(tokens):
        fail("text after the module")
    return ports, instances, assigns


def quiet_ports(ports, instances, assigns):
    """Inputs that nothing reads, and outputs that a tie cell drives."""
    readers = set()
    drivers = {}
    for cell, name, pins in instances:
        for pin, connected in pins.items():
            if pin in ("Y", "H", "L") and len(connected) == 1:
                drivers[connected[0]] = (cell, pins)
            else:
                readers.update(connected)
    for left, right in assigns:
        readers.add(right)
        drivers[left] = ("assign", {"A": [right]})

    unread = {port for port, direction in ports.items() if direction == "input" and port not in readers}
    constant = set()
    for port, direction in ports.items():
        if direction != "output":
            continue
        net = port
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            cell, pins = drivers[net]
            if TIE_CELLS.match(cell):
                constant.add(port)
                break
            if cell != "assign" and not PASS_CELLS.match(cell):
                break
            net = pins.get("A", [None])[0]
    return unread, constant


# CHECKS
def report(name, problems, summary):
    if problems:
        for problem in problems[:LIMIT]:
            print(f"FAIL  {name}: {problem}")
        if len(problems) > LIMIT:
            print(f"FAIL  {name}: ... and {len(problems) - LIMIT} more")
        return False
    print(f"PASS  {name}: {summary}")
    return True


def die_point(lef, units, die):
    """Where the LEF's zero lies in the DEF, in its units."""
    return die[0] + round(lef["origin"][0] * units), die[1] + round(lef["origin"][1] * units)


def check_abstract(lef, units, die, def_pins, top, ports):
    problems = []
    if lef["name"] != top:
        problems.append(f"the macro is {lef['name']}, not {top}")
    signals = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - signals):
        problems.append(f"port {name} of the netlist is not a pin of the LEF")
    for name in sorted(signals - set(ports)):
        problems.append(f"pin {name} of the LEF is not a port of the netlist")
    width, height = die[2] - die[0], die[3] - die[1]
    size = (round(lef["size"][0] * units), round(lef["size"][1] * units))
    if size != (width, height):
        problems.append(f"SIZE {lef['size'][0]} BY {lef['size'][1]} is not the die's {width / units} by {height / units} um")

    def placed(shape):
        layer, x1, y1, x2, y2 = shape
        x0, y0 = die_point(lef, units, die)
        return (layer, round(x1 * units) + x0, round(y1 * units) + y0, round(x2 * units) + x0, round(y2 * units) + y0)

    for name in sorted(set(def_pins) - set(lef["pins"])):
        problems.append(f"pin {name} of the DEF is not in the LEF")
    for name in sorted(set(lef["pins"]) - set(def_pins)):
        problems.append(f"pin {name} of the LEF is not in the DEF")
    for name in sorted(set(lef["pins"]) & set(def_pins)):
        ours, theirs = lef["pins"][name], def_pins[name]
        shapes = {placed(shape) for shape in ours["shapes"]}
        if ours["direction"] != theirs["direction"]:
            problems.append(f"pin {name} is {ours['direction']} in the LEF and {theirs['direction']} in the DEF")
        for layer, x1, y1, x2, y2 in sorted(shapes ^ theirs["shapes"]):
            side = "LEF" if (layer, x1, y1, x2, y2) in shapes else "DEF"
            problems.append(f"pin {name}: {layer} ({x1 / units:.3f} {y1 / units:.3f}) ({x2 / units:.3f} {y2 / units:.3f}) "
                            f"only in the {side}")
    supplies = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in supplies.values()):
            problems.append(f"no {use.lower()} pin in the LEF")
    straps = ", ".join(f"{name} {len(pin['shapes'])} on {'/'.join(sorted({shape[0] for shape in pin['shapes']}))}"
                       for name, pin in sorted(supplies.items()))
    return report("abstract", problems,
                  f"SIZE {lef['size'][0]} by {lef['size'][1]} um is the die, and its {len(lef['pins'])} pins "
                  f"have the DEF's layers and rectangles (supplies: {straps})")


def interface(port):
    for pattern, clock, kind in INTERFACES:
        if fnmatch.fnmatchcase(port, pattern):
            return clock, kind
    return None, None


def check_arcs(corner, model, ports, unread, constant):
    problems = []
    for name in sorted(set(model.pins) - set(ports)):
        problems.append(f"pin {name} is not a port of the netlist")
    quiet = 0
    for port in sorted(ports):
        if port not in model.pins:
            problems.append(f"port {port} is missing")
            continue
        direction = ports[port]
        if model.pins[port]["direction"] != direction:
            problems.append(f"port {port} is {model.pins[port]['direction']}, not {direction}")
            continue
        clock, kind = interface(port)
        if kind is None:
            problems.append(f"port {port} belongs to no interface")
            continue
        if port in unread or port in constant:
            quiet += 1
            continue
        if kind == "clock":
            needed = ["min_pulse_width", "minimum_period"]
        elif kind == "static":
            needed = []
        elif kind in ("reset", "scan"):
            needed = ["setup_rising"]
        elif direction == "input":
            needed = ["setup_rising", "hold_rising"]
        else:
            needed = ["rising_edge"]
        for arc_type in needed:
            arcs = model.arcs(port, arc_type, clock)
            if not arcs:
                problems.append(f"port {port} has no {arc_type} arc from {clock}")
            elif arc_type == "rising_edge" and {arc["early"] for arc in arcs} != {True, False}:
                problems.append(f"port {port} lacks the early or the late {arc_type} arc from {clock}")
    if not re.search(r"typical-only", model.comment) or not re.search(r"estimate", model.comment):
        problems.append("the library comment does not mark the SRAM figures as typical-only estimates")
    return report(f"model {corner}", problems,
                  f"{len(ports)} ports with the arcs of their interfaces, {quiet} of them without arcs "
                  f"(unread inputs {len(unread)}, tied outputs {len(constant)})")


def read_port_timing(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows:
        raise CannotRun(f"{path}: empty")
    header = rows[0]
    needed = ["port", "direction", "clock", "load"] + [
        f"{check}_{edge}_{column}" for check in ("setup", "hold") for edge in ("rise", "fall")
        for column in ("slack", "crpr", "clock", "data", "slew", "clock_slew")]
    missing = [column for column in needed if column not in header]
    if missing:
        raise CannotRun(f"{path}: no column {missing[0]}")
    table = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            raise CannotRun(f"{path}:{number}: {len(row)} fields, not {len(header)}")
        entry = dict(zip(header, row))
        for key, value in entry.items():
            if key in ("port", "direction", "clock"):
                continue
            if value != "-":
                try:
                    entry[key] = float(value)
                except ValueError:
                    raise CannotRun(f"{path}:{number}: {key} is '{value}'")
            else:
                entry[key] = None
        table[entry["port"]] = entry
    return table


def read_derates(path):
    """The constraints' cell delay derates that hold for every cell."""
    derates = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words or words[0] != "set_timing_derate" or "-cell_delay" not in words:
                continue
            options = {word for word in words[1:] if word.startswith("-")}
            if options - {"-early", "-late", "-cell_delay"}:
                raise CannotRun(f"{path}:{number}: derate option {sorted(options)} is not read")
            values = [word for word in words[1:] if not word.startswith("-")]
            # A derate that names its cells is for those (the SRAM views),
            # and never for the block's model at the chip.
            if len(values) != 1:
                continue
            for side in ("early", "late"):
                if f"-{side}" in options:
                    if side in derates:
                        raise CannotRun(f"{path}:{number}: a second {side} cell delay derate")
                    derates[side] = float(values[0])
    for side in ("early", "late"):
        if side not in derates:
            raise CannotRun(f"{path}: no {side} cell delay derate")
    return derates


def model_slack(model, entry, check, edge, derates):
    """The slack that the model gives the port, or None where it has no arc."""
    port, clock = entry["port"], entry["clock"]
    at = lambda column: entry[f"{check}_{edge}_{column}"]  # noqa: E731
    if entry["direction"] == "input":
        arcs = model.arcs(port, f"{check}_rising", clock)
        if not arcs:
            return None
        point = {"related_pin_transition": at("clock_slew"), "constrained_pin_transition": at("slew")}
        table = f"{edge}_constraint"
        if any(table not in arc["tables"] for arc in arcs):
            raise CannotRun(f"{model.path}: a {check} arc of {port} has no {table}")
        margin = max(arc["tables"][table].lookup(point) for arc in arcs)
        if check == "setup":
            return at("clock") - margin - at("data")
        return at("data") - (at("clock") + margin)
    early = check == "hold"
    arcs = [arc for arc in model.arcs(port, "rising_edge", clock) if arc["early"] == early]
    if not arcs:
        return None
    point = {"input_net_transition": at("clock_slew"), "total_output_net_capacitance": entry["load"]}
    table = f"cell_{edge}"
    if any(table not in arc["tables"] for arc in arcs):
        raise CannotRun(f"{model.path}: a clock-to-output arc of {port} has no {table}")
    # At the chip the constraints' cell derates apply to the model's delay
    # arcs, as to any cell, and not to its checks.
    derate = derates["early" if early else "late"]
    delays = [arc["tables"][table].lookup(point) * derate for arc in arcs]
    if check == "setup":
        return at("data") - (at("clock") + max(delays))
    return at("clock") + min(delays) - at("data")


def check_timing(corner, model, timing, derates, ports, tolerance):
    problems = []
    expected = {port for port in ports if matches(port, TIMED_PORTS)}
    for port in sorted(expected - set(timing)):
        problems.append(f"port {port} is not in the port timing")
    for port in sorted(set(timing) - expected):
        problems.append(f"port {port} of the port timing is not a north or AXI port of the netlist")
    compared = 0
    worst = None
    credit = 0.0
    for port in sorted(set(timing) & expected):
        entry = timing[port]
        for check in ("setup", "hold"):
            for edge in ("rise", "fall"):
                flat = entry[f"{check}_{edge}_slack"]
                if flat is None:
                    if model_slack_exists(model, entry, check):
                        problems.append(f"port {port}: the model times {check} for a {edge}, the flat session finds no path")
                    continue
                figures = ["crpr", "clock", "data", "clock_slew"] + (["slew"] if entry["direction"] == "input" else [])
                if any(entry[f"{check}_{edge}_{figure}"] is None for figure in figures) or entry["load"] is None:
                    raise CannotRun(f"port timing of {port}: {check} for a {edge} lacks a figure")
                modelled = model_slack(model, entry, check, edge, derates)
                if modelled is None:
                    problems.append(f"port {port}: the flat session times {check} for a {edge}, the model has no arc")
                    continue
                # The flat slack takes back the pessimism of the clock path that
                # the launch and capture share inside the block. The model's
                # clock starts at the pin and cannot share it, so that credit
                # is left out of the comparison.
                reconverged = flat - entry[f"{check}_{edge}_crpr"]
                credit = max(credit, entry[f"{check}_{edge}_crpr"])
                difference = modelled - reconverged
                compared += 1
                if worst is None or abs(difference) > abs(worst[0]):
                    worst = (difference, f"{port} {check} {edge}")
                if abs(difference) > tolerance:
                    problems.append(f"port {port} {check} {edge}: model {modelled:.1f} ps, flat {reconverged:.1f} ps "
                                    f"({flat:.1f} with {entry[f'{check}_{edge}_crpr']:.1f} of reconvergence credit), "
                                    f"{difference:+.1f} ps, beyond {tolerance:g}")
    if worst is None:
        problems.append("no port slack to compare")
        worst = (0.0, "")
    return report(f"timing {corner}", problems,
                  f"{compared} slacks at {len(timing)} north and AXI ports agree with flat timing within {tolerance:g} ps "
                  f"(worst {worst[0]:+.1f} ps at {worst[1]}; reconvergence credit of up to {credit:.1f} ps left out)")


def model_slack_exists(model, entry, check):
    if entry["direction"] == "input":
        return bool(model.arcs(entry["port"], f"{check}_rising", entry["clock"]))
    return any(arc["early"] == (check == "hold") for arc in model.arcs(entry["port"], "rising_edge", entry["clock"]))


def check_pin_list(path, lef, units, die):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows:
        raise CannotRun(f"{path}: empty")
    header = rows[0]
    for column in ("pin", "layer", "x_um", "y_um"):
        if column not in header:
            raise CannotRun(f"{path}: no column {column}")
    problems = []
    listed = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            raise CannotRun(f"{path}:{number}: {len(row)} fields, not {len(header)}")
        entry = dict(zip(header, row))
        try:
            position = (float(entry["x_um"]), float(entry["y_um"]))
        except ValueError:
            raise CannotRun(f"{path}:{number}: unread position")
        if entry["pin"] in listed:
            problems.append(f"pin {entry['pin']} is listed twice")
        listed[entry["pin"]] = (entry["layer"], position)
    north = {name: pin for name, pin in lef["pins"].items() if matches(name, NORTH_PORTS)}
    for name in sorted(set(north) - set(listed)):
        problems.append(f"pin {name} of the LEF is not in the list")
    for name in sorted(set(listed) - set(north)):
        problems.append(f"pin {name} of the list is not a north pin of the LEF")
    for name in sorted(set(listed) & set(north)):
        layer, (x, y) = listed[name]
        shapes = north[name]["shapes"]
        if len(shapes) != 1:
            problems.append(f"pin {name} has {len(shapes)} shapes in the LEF, not one")
            continue
        shape_layer, x1, y1, x2, y2 = next(iter(shapes))
        x0, y0 = die_point(lef, units, die)
        centre = ((x1 + x2) / 2 + x0 / units, (y1 + y2) / 2 + y0 / units)
        if layer != shape_layer or abs(x - centre[0]) > 0.001 or abs(y - centre[1]) > 0.001:
            problems.append(f"pin {name} is listed on {layer} at ({x:.3f} {y:.3f}), the LEF has it on {shape_layer} "
                            f"at ({centre[0]:.3f} {centre[1]:.3f})")
    return report("north pin list", problems,
                  f"{len(listed)} pins with the LEF's names, layers and centres")


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back against the layout.")
    parser.add_argument("--lef", required=True, help="abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="vfe")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE", help="timing model")
    parser.add_argument("--port-timing", required=True, help="flat port timing, one line a port")
    parser.add_argument("--timing-corner", default="ss", help="corner of the port timing")
    parser.add_argument("--constraints", required=True, help="functional constraints of the port timing")
    parser.add_argument("--pins", required=True, help="north pin list")
    parser.add_argument("--view", action="append", default=[], help="another view that must be there")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="model against flat slack (ps)")
    args = parser.parse_args()

    passed = True
    try:
        # FILES
        given = [args.lef, args.def_file, args.netlist, args.port_timing, args.constraints, args.pins] + args.view
        models = {}
        for item in args.liberty:
            corner, _, path = item.partition("=")
            if not path:
                raise CannotRun(f"--liberty {item} is not CORNER=FILE")
            models[corner] = path
            given.append(path)
        if not models:
            raise CannotRun("no timing model given")
        if args.timing_corner not in models:
            raise CannotRun(f"no model at {args.timing_corner}, the port timing's corner")
        missing = [path for path in given if not os.path.isfile(path) or os.path.getsize(path) == 0]
        if missing:
            raise CannotRun(f"missing or empty: {', '.join(missing)}")

        # ABSTRACT
        ports, instances, assigns = read_netlist(args.netlist, args.top)
        lef = read_lef(args.lef)
        units, die, def_pins = read_def_pins(args.def_file)
        passed &= check_abstract(lef, units, die, def_pins, args.top, ports)

        # MODELS
        unread, constant = quiet_ports(ports, instances, assigns)
        loaded = {}
        for corner, path in models.items():
            loaded[corner] = Model(path, args.top)
            passed &= check_arcs(corner, loaded[corner], ports, unread, constant)

        # TIMING
        timing = read_port_timing(args.port_timing)
        derates = read_derates(args.constraints)
        passed &= check_timing(args.timing_corner, loaded[args.timing_corner], timing, derates, ports, args.tolerance)

        # NORTH PINS
        passed &= check_pin_list(args.pins, lef, units, die)
    except CannotRun as error:
        print(f"FAIL  cannot check: {error}")
        return 1
    except (ValueError, IndexError) as error:
        print(f"FAIL  cannot check: a view holds a figure or statement out of place ({error})")
        return 1
    print("PASS  hand-off views" if passed else "FAIL  hand-off views")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
