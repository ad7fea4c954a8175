#!/usr/bin/env python3
"""Checks a layout's spare cells against the record of their insertion."""
import argparse
import collections
import math
import re
import sys

from layout_def import footprint, read_def, read_lef_sizes, read_nets

# odb orientation names, as the record gives them, in DEF terms
ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}

# Cells that hold no logic of the design
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def kind_of(master):
    return re.match(r"([A-Z0-9]+?)x", master).group(1)


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, title, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {title}: {detail}")
        if not passed:
            self.failures += 1


def read_record(path):
    spares = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ValueError(f"{path}:{number}: cannot read {line!r}")
            row = dict(zip(header, fields))
            spare = spares.setdefault(row["instance"], {
                "island": int(row["island"]), "region": row["region"], "master": row["master"],
                "x": float(row["x_um"]), "y": float(row["y_um"]), "orient": ORIENT[row["orient"]], "pins": {}})
            spare["pins"][row["pin"]] = row["net"]
    return spares


def read_used(path):
    """Spares that a metal-only change has put to work, with the pins that it rewired."""
    used = collections.defaultdict(set)
    if path:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not line.startswith("#"):
                    used[words[0]].update(words[1:])
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="DEF of the stage to check")
    parser.add_argument("--record", required=True, help="the spare stage's record of every spare pin")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--used", help="spares in use, a line each: instance and the pins that left their ties")
    parser.add_argument("--reach", type=float, default=25.0, help="largest distance from a cell to an island, um")
    parser.add_argument("--share", default="1.5:3.0", help="bounds of the spare share of cell area, percent")
    parser.add_argument("--units", default="u_ring_fetcher,u_session_scheduler",
                        help="units whose islands must hold the change below between them")
    parser.add_argument("--change", default="NAND2=9,INV=7,OA222=5,OA21=5,XOR2=4,XNOR2=4,AND4=2,OR5=1,OAI21=1,AND2=1",
                        help="cells by kind of the change that those islands must hold")
    args = parser.parse_args()

    record = read_record(args.record)
    used = read_used(args.used)
    design = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    result = Checker()
    components = {c.name: c for c in design.components}

    # PRESENT AND UNMOVED
    missing = [name for name in record if name not in components]
    changed = [name for name, spare in record.items() if name in components
               and components[name].master != spare["master"]]
    result.check("spares present", not missing and not changed,
                 f"all {len(record)} recorded spares, each of its own cell" if not missing and not changed else
                 f"{len(missing)} missing, {len(changed)} of another cell, such as {(missing + changed)[0]}")
    moved = []
    for name, spare in record.items():
        component = components.get(name)
        if component is None:
            continue
        if (abs(component.x - spare["x"]) > 1e-3 or abs(component.y - spare["y"]) > 1e-3
                or component.orient != spare["orient"] or component.status != "FIXED"):
            moved.append(f"{name} {component.status} at {component.x:.3f} {component.y:.3f} {component.orient}, "
                         f"inserted at {spare['x']:.3f} {spare['y']:.3f} {spare['orient']}")
    result.check("spares unmoved", not moved, "each fixed where it was inserted" if not moved else
                 f"{len(moved)} moved or not fixed, such as {moved[0]}")
    extra = [c.name for c in design.components if c.name.startswith("spare_") and c.name not in record]
    result.check("no other spare cells", not extra, "every spare_ cell is in the record" if not extra else
                 f"{len(extra)} spare_ cells not in the record, such as {extra[0]}")

    # TIES
    # Every input of an unused spare stays on the tie that it was given, each
    # island tie drives only its own island's inputs, and no unused spare
    # output has a load.
    spare_names = set(record)
    nets = read_nets(args.def_file, lambda name, pins: name.startswith("spare_")
                     or any(inst in spare_names for inst, _ in pins))
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    faults = []
    for name, spare in record.items():
        for pin, net in spare["pins"].items():
            if pin in used.get(name, ()):
                continue
            found = pin_net.get((name, pin))
            if net == "-":
                if found is not None and len(nets[found]) > 1:
                    faults.append(f"{name}/{pin} drives {found}")
            elif found != net:
                faults.append(f"{name}/{pin} on {found or 'no net'}, tied to {net} when inserted")
    for net, pins in nets.items():
        if not net.startswith("spare_"):
            continue
        island = net.split("_")[1]
        strangers = [f"{inst}/{pin}" for inst, pin in pins if not inst.startswith(f"spare_{island}_")
                     and not (inst in used and pin in used[inst])]
        if strangers:
            faults.append(f"tie net {net} reaches {strangers[0]}")
    result.check("spares tied", not faults,
                 "every input on its island tie, every tie on its own island, no output loaded" if not faults else
                 f"{len(faults)} faults, such as {faults[0]}")

    # SHARE
    cells = [c for c in design.components if sizes[c.master][2] == "CORE" and not c.master.startswith(PHYSICAL)]
    area = lambda c: sizes[c.master][0] * sizes[c.master][1]
    cell_area = sum(area(c) for c in cells)
    spare_cells = [components[name] for name in record if name in components]
    spare_area = sum(area(c) for c in spare_cells)
    low, high = (float(value) for value in args.share.split(":"))
    share = 100.0 * spare_area / cell_area
    result.check("spare share", low <= share <= high,
                 f"{spare_area:.1f} um2 of {cell_area:.1f} um2 of standard cells, taps and fillers left out: "
                 f"{share:.2f}%, {low} to {high}% wanted")

    # MIX
    islands = collections.defaultdict(list)
    for name, spare in record.items():
        islands[spare["island"]].append(spare["master"])
    sets = {tuple(sorted(masters)) for masters in islands.values()}
    mix = collections.Counter(kind_of(master) for master in next(iter(islands.values())))
    result.check("island mix", len(sets) == 1,
                 f"{len(islands)} islands of the same {sum(mix.values())} cells: "
                 + ", ".join(f"{count} {kind}" for kind, count in sorted(mix.items()))
                 if len(sets) == 1 else f"{len(sets)} different sets")

    # REACH
    boxes = {}
    for name, spare in record.items():
        if name in components:
            box = footprint(components[name], sizes)
            old = boxes.get(spare["island"], box)
            boxes[spare["island"]] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]),
                                      max(old[3], box[3]))

    def distance(x, y, box):
        dx = max(box[0] - x, 0.0, x - box[2])
        dy = max(box[1] - y, 0.0, y - box[3])
        return math.hypot(dx, dy)

    logic = [c for c in cells if c.name not in spare_names]
    worst = 0.0
    worst_name = ""
    beyond = 0
    for cell in logic:
        box = footprint(cell, sizes)
        x, y = (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0
        nearest = min(distance(x, y, island_box) for island_box in boxes.values())
        if nearest > worst:
            worst, worst_name = nearest, cell.name
        if nearest > args.reach:
            beyond += 1
    result.check("island reach", beyond == 0,
                 f"every one of {len(logic)} cells within {worst:.1f} um of an island ({worst_name} farthest), "
                 f"{args.reach:.0f} um wanted" if beyond == 0 else
                 f"{beyond} cells beyond {args.reach:.0f} um, {worst_name} at {worst:.1f} um")

    # DENSITY
    # Islands per 1,000 um2 of floor, macros included, in the control region
    # and over the macro columns with their channels.
    regions = collections.Counter({spare["island"]: spare["region"] for spare in record.values()}.values())
    control = [boxes[spare["island"]] for spare in record.values() if spare["region"] == "control"]
    die = design.die
    rows = design.rows
    core_height = max(row[1] for row in rows) - min(row[1] for row in rows)
    if control:
        west = min(box[0] for box in control)
        east = max(box[2] for box in control)
        macros = [footprint(c, sizes) for c in design.components if sizes[c.master][2] == "BLOCK"]
        control_x0 = max([box[2] for box in macros if box[2] <= west] or [die[0]])
        control_x1 = min([box[0] for box in macros if box[0] >= east] or [die[2]])
        control_floor = (control_x1 - control_x0) * core_height
        other_floor = (die[2] - die[0]) * core_height - control_floor
        control_density = 1000.0 * regions["control"] / control_floor
        other_density = 1000.0 * regions["channel"] / other_floor
        result.check("island density", control_density > other_density,
                     f"{control_density:.2f} islands per 1,000 um2 over the control logic ({regions['control']}), "
                     f"{other_density:.2f} over the macro columns and channels ({regions['channel']}), "
                     "none in the north band")
    else:
        result.check("island density", False, "no island in the control region")

    # THE 1.1 CHANGE
    # The islands that reach the named units hold its cells by kind between
    # them, counting only spares not in use.
    wanted = {kind: int(count) for kind, count in (item.split("=") for item in args.change.split(","))}
    units = args.units.split(",")
    unit_cells = [c for c in logic if any(c.name.replace("\\", "").startswith(unit + ".") for unit in units)]
    reached = set()
    for cell in unit_cells:
        box = footprint(cell, sizes)
        x, y = (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0
        for island, island_box in boxes.items():
            if island not in reached and distance(x, y, island_box) <= args.reach:
                reached.add(island)
    held = collections.Counter(kind_of(spare["master"]) for name, spare in record.items()
                               if spare["island"] in reached and name not in used)
    short = {kind: count for kind, count in wanted.items() if held[kind] < count}
    result.check("change by kind", unit_cells and not short,
                 f"{len(reached)} islands reach {' and '.join(units)} ({len(unit_cells)} cells) and hold "
                 + ", ".join(f"{held[kind]} {kind}" for kind in wanted)
                 + f" against {sum(wanted.values())} cells wanted" if unit_cells and not short else
                 f"short of {short}" if unit_cells else "no cell of those units found")

    print(f"{result.failures} spare checks failed" if result.failures else "spare checks passed")
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
