import re
from dataclasses import dataclass, field

# DEF orientations that keep a macro upright (R0, R180, MX and MY).
UPRIGHT = {"N", "S", "FS", "FN"}


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class Pin:
    name: str
    layer: str
    x: float
    y: float
    special: bool


@dataclass
class Design:
    units: int = 1000
    die: tuple = (0.0, 0.0, 0.0, 0.0)
    rows: list = field(default_factory=list)
    components: list = field(default_factory=list)
    pins: list = field(default_factory=list)


def statements(text, section):
    """The statements of a DEF section, each without its leading dash."""
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        return []
    body = match.group(1)
    return [part.strip() for part in re.split(r"^\s*- ", body, flags=re.M) if part.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = Design()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if units:
        design.units = int(units.group(1))
    scale = float(design.units)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        raise ValueError(f"{path}: no rectangular DIEAREA")
    design.die = tuple(int(value) / scale for value in die.groups())

    for row in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, count, step = int(row.group(3)), int(row.group(4)), int(row.group(6)), int(row.group(8))
        design.rows.append((x / scale, y / scale, (x + count * step) / scale))

    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if placed:
            status, x, y, orient = placed.group(1), int(placed.group(2)), int(placed.group(3)), placed.group(4)
        else:
            status, x, y, orient = "UNPLACED", 0, 0, "N"
        design.components.append(Component(words[0], words[1], status, x / scale, y / scale, orient))

    for statement in statements(text, "PINS"):
        name = statement.split()[0]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not layer or not placed:
            design.pins.append(Pin(name, "", float("nan"), float("nan"), "+ SPECIAL" in statement))
            continue
        design.pins.append(Pin(name, layer.group(1), int(placed.group(2)) / scale, int(placed.group(3)) / scale,
                               "+ SPECIAL" in statement))
    return design


def read_lef_sizes(paths):
    """Width, height and class of every LEF macro in the files."""
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            kind = re.search(r"CLASS (\w+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def footprint(component, sizes):
    """The component's box in microns, turned with its orientation."""
    width, height, _ = sizes[component.master]
    if component.orient in {"E", "W", "FE", "FW"}:
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def read_nets(path, wanted):
    """Pins of the nets for which wanted(name, pins) is true, as (instance, pin) pairs."""
    with open(path) as handle:
        text = handle.read()
    nets = {}
    for statement in statements(text, "NETS"):
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        name = head.split()[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        if wanted(name, pins):
            nets[name] = pins
    return nets
