import re
from collections import defaultdict
from dataclasses import dataclass, field

# LEF classes of cells that have no function: taps, end caps, fillers and decaps.
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")


@dataclass
class Cell:
    width: float
    height: float
    kind: str
    outputs: set = field(default_factory=set)

    @property
    def area(self):
        return self.width * self.height

    @property
    def macro(self):
        return self.kind.startswith("BLOCK")

    @property
    def physical(self):
        return self.kind.startswith(PHYSICAL_CLASSES)


@dataclass
class Layout:
    path: str
    units: int = 1000
    die: tuple = ()
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    routed: bool = False

    def core(self):
        """Box of the rows, which is the core even after the floorplan cuts them around macros."""
        if not self.rows:
            raise ValueError(f"{self.path}: no rows")
        heights = sorted({round(b - a, 6) for a, b in zip(sorted({r[1] for r in self.rows}),
                                                          sorted({r[1] for r in self.rows})[1:])})
        if not heights:
            raise ValueError(f"{self.path}: a single row gives no row height")
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[1] for r in self.rows) + heights[0])


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Size, class and output pins of every LEF macro in the files."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for found in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            body = found.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                raise ValueError(f"{path}: macro {found.group(1)} has no SIZE or CLASS")
            outputs = {pin.group(1) for pin in re.finditer(
                r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S)
                if re.search(r"DIRECTION\s+OUTPUT", pin.group(2))}
            cells[found.group(1)] = Cell(float(size.group(1)), float(size.group(2)),
                                         " ".join(kind.group(1).split()), outputs)
    return cells


def read_def(path, nets=False):
    """Die, rows and components of a DEF, and with nets=True the pins on every net."""
    layout = Layout(path)
    section = None
    statement = []
    wiring = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    layout.units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    if len(points) != 4:
                        raise ValueError(f"{path}: DIEAREA is not a rectangle")
                    layout.die = tuple(value / layout.units for value in points)
                elif words[0] == "ROW":
                    match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", line.strip())
                    if not match:
                        raise ValueError(f"{path}: unread row: {line.strip()}")
                    x, y, count, step = (int(value) for value in match.groups())
                    layout.rows.append((x / layout.units, y / layout.units, (x + count * step) / layout.units))
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                elif words[0] == "NETS" and nets:
                    section = "NETS"
                continue

            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                if not nets:
                    break
                continue
            if words[0] == "-":
                statement = []
                wiring = False
            if section == "COMPONENTS":
                statement += words
                if words[-1] == ";":
                    if len(statement) < 3:
                        raise ValueError(f"{path}: unread component: {' '.join(statement)}")
                    layout.components[statement[1]] = statement[2]
                continue

            # Pins come before the first "+", and wiring after it.
            for word in words:
                if wiring:
                    layout.routed = layout.routed or word == "ROUTED"
                elif word == "+":
                    wiring = True
                elif word != ";":
                    statement.append(word)
            if words[-1] == ";":
                layout.nets[statement[1]] = net_pins(path, statement)
    if not layout.die:
        raise ValueError(f"{path}: no DIEAREA")
    if section is not None:
        raise ValueError(f"{path}: the {section} section does not end")
    return layout


def net_pins(path, statement):
    words = statement[2:]
    if len(statement) < 2 or len(words) % 4:
        raise ValueError(f"{path}: unread net: {' '.join(statement[:8])}")
    pins = []
    for index in range(0, len(words), 4):
        opening, instance, pin, closing = words[index:index + 4]
        if opening != "(" or closing != ")":
            raise ValueError(f"{path}: unread pin of net {statement[1]}: {' '.join(words[index:index + 4])}")
        pins.append((instance, pin))
    return pins


def loads_by_driver(layout, cells):
    """For each instance output pin, the (instance, pin) loads on its net."""
    loads = defaultdict(list)
    for pins in layout.nets.values():
        drivers = [(inst, pin) for inst, pin in pins
                   if inst in layout.components and pin in cells[layout.components[inst]].outputs]
        for driver in drivers:
            loads[driver] = [entry for entry in pins if entry != driver]
    return loads
