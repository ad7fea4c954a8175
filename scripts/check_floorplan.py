#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_def import UPRIGHT, footprint, read_def, read_lef_sizes, read_nets  # noqa: E402
from north_pins import PIN_NAME, north_links, read_pins  # noqa: E402

# Signal routing stays on M1 to M7, which is the specification's target.
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl")


def read_settings(path):
    """The flow settings as the flow sees them: the environment, a grade's files, then the file."""
    with open(path) as handle:
        text = handle.read()
    values = {}
    # A revision of a grade lists its own folder ahead of the grade's.
    for folder in reversed(os.environ.get("SETTINGS_DIR", "").split()):
        files = sorted(glob.glob(os.path.join(folder, "*.tcl")))
        text = "\n".join(open(name).read() for name in files) + "\n" + text
    for match in re.finditer(r"^setting\s+(\w+)[ \t]+", text, re.M):
        name, start = match.group(1), match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            value = " ".join(text[start + 1:end].split())
        else:
            value = text[start:text.index("\n", start)].strip()
        # The first file that sets a name wins, as in the flow.
        values.setdefault(name, re.sub(r"\$\{(\w+)\}", lambda found: os.environ.get(found.group(1), ""), value))
    for name in values:
        if name in os.environ:
            values[name] = os.environ[name]
    return values


def matches(name, patterns):
    plain = name.replace("\\", "")
    return any(fnmatch.fnmatchcase(plain, pattern) or fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, title, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {title}: {detail}")
        if not passed:
            self.failures += 1


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def in_order(names, signals):
    """The names of the signals' ports in list order, each bus from bit 0 up, and the signals with none."""
    ordered = []
    missing = []
    for signal in signals:
        bits = sorted((int(match.group(2) or -1), name) for name, match in
                      ((name, PIN_NAME.match(name)) for name in names) if match and match.group(1) == signal)
        if not bits:
            missing.append(signal)
        ordered += [name for _, name in bits]
    return ordered, missing


def first_difference(found, wanted, direction):
    for position, (name, expected) in enumerate(zip(found, wanted)):
        if name != expected:
            return f"pin {position} from the {direction} is {name}, the order has {expected} there"
    return f"{len(found)} pins where the order has {len(wanted)}"


def check_pins(result, settings, def_file):
    units, die, tracks, pins = read_pins(def_file)
    west, south, east, north = die
    by_name = {pin["pin"]: pin for pin in pins}
    edges = {
        "north": settings["NORTH_PINS"].split(),
        "south": settings["SOUTH_PINS"].split(),
        "west": settings["WEST_PINS"].split(),
    }

    # EDGES
    wrong = []
    for pin in pins:
        match = PIN_NAME.match(pin["pin"])
        edge = next((edge for edge, signals in edges.items() if match and match.group(1) in signals), None)
        touches = {"north": pin["y"][1] == north, "south": pin["y"][0] == south, "west": pin["x"][0] == west}
        if edge is None:
            wrong.append(f"{pin['pin']} belongs to no edge")
        elif not touches[edge]:
            wrong.append(f"{pin['pin']} is not on the {edge} edge")
    result.check("pin sides", not wrong, "work_ and cpl_ on the north edge, axi_ on the south, the rest on the west"
                 if not wrong else f"{len(wrong)} pins, such as {wrong[0]}")

    # NORTH
    # Every link holds link 0's order, layers and widths, at link 0's offsets
    # from k W/8 to within half a track.
    _, links, problems = north_links(pins, die, units, tracks, edges["north"])
    step = tracks.get(("X", settings["NORTH_PIN_LAYER"]))
    if step is None:
        problems.append(f"the DEF has no vertical tracks on {settings['NORTH_PIN_LAYER']}")
    off_layer = [pin["pin"] for link in links for pin in link if pin["layer"] != settings["NORTH_PIN_LAYER"]]
    if off_layer:
        problems.append(f"{len(off_layer)} north pins, such as {off_layer[0]}, are not on "
                        f"{settings['NORTH_PIN_LAYER']}")
    result.check("north link pattern", not problems,
                 f"8 links of {len(links[0])} pins on {settings['NORTH_PIN_LAYER']} repeat link 0's order and widths, "
                 f"offsets within half a track ({step / 2 / units:.3f} um) of link 0's" if not problems else
                 f"{len(problems)} fault{'s' if len(problems) > 1 else ''}: " + "; ".join(problems[:3]))

    # SOUTH AND WEST
    for title, edge, axis, direction in (("south channel order", "south", "x", "west"),
                                         ("west order", "west", "y", "south")):
        layer = settings[f"{edge.upper()}_PIN_LAYER"]
        wanted, missing = in_order(by_name, edges[edge])
        found = sorted((name for name in wanted if name in by_name),
                       key=lambda name: sum(by_name[name][axis]))
        faults = [f"no port of {signal}" for signal in missing]
        if found != wanted:
            faults.append(first_difference(found, wanted, direction))
        faults += [f"{name} is on {by_name[name]['layer']}, not {layer}" for name in found
                   if by_name[name]["layer"] != layer][:1]
        detail = f"{len(wanted)} pins on {layer} in the order of {edge.upper()}_PINS, from the {direction}"
        if edge == "west":
            # The clock tree starts at the clock pin, in the middle of the edge.
            clock = by_name.get(settings["CLOCK_PORT"])
            pitch = tracks.get(("Y", layer))
            if clock is None or pitch is None:
                faults.append(f"no {settings['CLOCK_PORT']} pin or no {layer} tracks")
            else:
                apart = sum(clock["y"]) / 2 - (south + north) / 2
                detail += f", {settings['CLOCK_PORT']} {apart / units:+.3f} um from the middle"
                if abs(apart) > pitch / 2:
                    faults.append(f"{settings['CLOCK_PORT']} lies {apart / units:+.3f} um from the middle of the "
                                  f"edge, more than half a track")
        result.check(title, not faults, detail if not faults else "; ".join(faults))


def spare_flops(result, args, flops):
    """Spare flops stay off the chains. Exactly those with their clock on
    their own island's TIELO are accepted."""
    if not args.spares:
        return set()
    clocks = {}
    with open(args.spares) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            if row["master"].startswith("SDF") and row["pin"] == "CLK":
                clocks[row["instance"]] = (row["island"], row["net"])
    nets = read_nets(args.def_file, lambda name, pins: name.startswith("spare_"))
    accepted = set()
    for flop in flops:
        if flop.name not in clocks:
            continue
        island, net = clocks[flop.name]
        pins = nets.get(net, [])
        if (flop.name, "CLK") in pins and (f"spare_{island}_tielo", "L") in pins:
            accepted.add(flop.name)
    spares = [flop.name for flop in flops if flop.name.startswith("spare_")]
    stray = sorted(set(spares) - accepted)
    result.check("spare flops", not stray and len(accepted) == len(clocks),
                 f"{len(accepted)} spare flops off the chains, each with its clock on its island's TIELO"
                 if not stray and len(accepted) == len(clocks) else
                 f"{len(stray)} spare flops without their clock on their island's TIELO, "
                 f"{len(clocks) - len(accepted)} recorded ones not found so, such as {(stray or sorted(clocks))[0]}")
    return accepted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--floorplan", help="DEF of the floorplan, before scan and repairs")
    parser.add_argument("--settings", default=SETTINGS)
    parser.add_argument("--chains", help="the stitching's record of the scan chains")
    parser.add_argument("--spares", help="the spare stage's record of every spare pin")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    design = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    result = Checker()

    missing = sorted({component.master for component in design.components} - set(sizes))
    if missing:
        result.check("cell sizes", False, f"no LEF for {', '.join(missing[:5])}")
        return 1
    if not design.rows:
        result.check("rows", False, "the DEF has no rows")
        return 1

    die_x0, die_y0, die_x1, die_y1 = design.die
    core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[1] for row in design.rows))
    row_height = sorted({round(b[1] - a[1], 4) for a, b in zip(sorted(design.rows, key=lambda r: r[1]),
                                                             sorted(design.rows, key=lambda r: r[1])[1:])
                         if b[1] > a[1]})[0]
    core = (core[0], core[1], core[2], core[3] + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = [component for component in design.components if sizes[component.master][2] == "BLOCK"]
    cells = [component for component in design.components
             if sizes[component.master][2] == "CORE" and not component.master.startswith("TAPCELL")]

    # OUTLINE AND UTILIZATION
    ratio = (die_x1 - die_x0) / (die_y1 - die_y0)
    wanted_ratio = 1.0 / float(settings["CORE_ASPECT_RATIO"])
    result.check("aspect ratio", abs(ratio - wanted_ratio) <= 0.05 * wanted_ratio,
                 f"die {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um, {ratio:.2f}:1 against {wanted_ratio:.0f}:1")
    placed = [component for component in design.components if component.status == "UNPLACED"]
    result.check("placement", not placed, f"{len(placed)} unplaced components")
    cell_area = sum(sizes[c.master][0] * sizes[c.master][1] for c in cells)
    macro_area = sum(sizes[c.master][0] * sizes[c.master][1] for c in macros)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    limit = float(settings["PLACED_UTILIZATION_MAX"])
    result.check("utilization", utilization <= limit,
                 f"{utilization:.1f}% of the core ({cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of macros), "
                 f"at most {limit:.0f}%")

    if args.floorplan:
        start = read_def(args.floorplan)
        start_area = sum(sizes[c.master][0] * sizes[c.master][1] for c in start.components
                         if sizes[c.master][2] in ("CORE", "BLOCK") and not c.master.startswith("TAPCELL"))
        start_utilization = 100.0 * start_area / core_area
        wanted = float(settings["CORE_UTILIZATION"])
        result.check("starting utilization", abs(start_utilization - wanted) <= 0.5,
                     f"{start_utilization:.1f}% of the core at the floorplan, {wanted:.0f}% wanted")

    # MACROS
    halo_x, halo_y = (float(value) for value in settings["MACRO_HALO"].split())
    groups = {
        "command": (settings["COMMAND_MACROS"].split(), "fakeram_256x128", 4),
        "descriptor": (settings["DESCRIPTOR_MACROS"].split(), "fakeram_256x64", 2),
        "slice": (settings["SLICE_MACROS"].split(), "fakeram_256x64", 8),
    }
    members = {}
    for group, (patterns, master, count) in groups.items():
        members[group] = [m for m in macros if m.master == master and matches(m.name, patterns)]
        result.check(f"{group} macros", len(members[group]) == count,
                     f"{len(members[group])} of {master} found, {count} expected")
    result.check("macro count", len(macros) == 14, f"{len(macros)} macros, 14 expected")

    turned = [f"{m.name} {m.orient}" for m in macros if m.orient not in UPRIGHT]
    result.check("macro orientation", not turned, "all R0, R180, MX or MY" if not turned else ", ".join(turned))
    loose = [m.name for m in macros if m.status not in ("FIXED", "COVER")]
    result.check("macros fixed", not loose, f"{len(loose)} macros not fixed")
    outside = [m.name for m in macros if not (core[0] - 1e-6 <= footprint(m, sizes)[0]
                                               and footprint(m, sizes)[2] <= core[2] + 1e-6
                                               and core[1] - 1e-6 <= footprint(m, sizes)[1]
                                               and footprint(m, sizes)[3] <= core[3] + 1e-6)]
    result.check("macros in the core", not outside, ", ".join(outside) or "all inside")

    # Pins face the channel that holds their logic: east for the command
    # buffer and descriptor table west of the centre, west for the slice buffer.
    centre = (die_x0 + die_x1) / 2.0
    wrong_side = []
    for group, facing in (("command", "east"), ("descriptor", "east"), ("slice", "west")):
        for macro in members[group]:
            box = footprint(macro, sizes)
            pins_east = macro.orient in ("FN", "S")
            west_of_centre = box[2] <= centre
            if pins_east != (facing == "east") or west_of_centre != (facing == "east"):
                wrong_side.append(f"{macro.name} {macro.orient} at x {box[0]:.1f}")
    result.check("macro pins face their logic", not wrong_side, ", ".join(wrong_side) or
                 "command and descriptor macros west of the centre facing east, slice macros east facing west")

    columns = sorted({round(m.x, 3) for m in macros})
    result.check("macro columns", len(columns) == 9, f"{len(columns)} columns, 9 expected")
    if len(members["slice"]) == 8:
        ordered = sorted(members["slice"], key=lambda m: [int(n) for n in re.findall(r"\d+", m.name)])
        split = [f"{ordered[lane].name}" for lane in range(4) if abs(ordered[lane].x - ordered[lane + 4].x) > 1e-6]
        result.check("slice lanes", not split, "macros j and j+4 share a column" if not split else
                     "not in one column with their other half: " + ", ".join(split))
    if len(members["descriptor"]) == 2:
        pair = members["descriptor"]
        result.check("descriptor column", abs(pair[0].x - pair[1].x) < 1e-6, "both descriptor macros in one column")

    # HALOS
    halos = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y)
             for b in (footprint(m, sizes) for m in macros)]
    intruders = []
    for cell in cells:
        box = footprint(cell, sizes)
        for halo in halos:
            if overlap(box, halo):
                intruders.append(cell.name)
                break
    result.check("macro halos", not intruders,
                 f"no cell within {halo_x} x {halo_y} um of a macro" if not intruders else
                 f"{len(intruders)} cells in a halo, such as {intruders[0]}")

    # NORTH BAND
    column_top = max(footprint(m, sizes)[3] for m in macros) if macros else core[1]
    band = core[3] - column_top - halo_y
    band_minimum = float(settings["NORTH_BAND_MIN"])
    result.check("north band", band >= band_minimum - 1e-6,
                 f"{band:.2f} um above the macro columns and their halo, at least {band_minimum:.2f} um")

    # PINS
    signal_pins = [pin for pin in design.pins if not pin.special]
    unplaced = [pin.name for pin in signal_pins if pin.layer == ""]
    result.check("pins placed", not unplaced, f"{len(unplaced)} of {len(signal_pins)} ports without a place")

    if unplaced:
        for title in ("pin sides", "north link pattern", "south channel order", "west order"):
            result.check(title, False, "not checked, some ports have no place")
    else:
        check_pins(result, settings, args.def_file)

    # ROUTING LAYERS
    layers = [settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"], settings["MIN_CLK_ROUTING_LAYER"]]
    result.check("routing layers", all(layer in SIGNAL_LAYERS for layer in layers),
                 f"signals {layers[0]} to {layers[1]}, clocks from {layers[2]}, within M1 to M7")
    high = [pin.name for pin in signal_pins if pin.layer and pin.layer not in SIGNAL_LAYERS]
    result.check("pin layers", not high, "every signal pin on M1 to M7" if not high else ", ".join(high[:5]))

    # SCAN
    excluded = settings["SCAN_EXCLUDE"].split()
    flops = [c for c in cells if re.match(r"^(DFF|SDF|ASYNC_DFF)", c.master)]
    plain = [c for c in flops if not c.master.startswith("SDF")]
    unexplained = [c.name for c in plain if not matches(c.name, excluded)]
    result.check("scan flops", not unexplained and flops,
                 f"{len(flops) - len(plain)} of {len(flops)} flops scanned, {len(plain)} kept out by SCAN_EXCLUDE"
                 if not unexplained else f"{len(unexplained)} flops neither scanned nor excluded, "
                                         f"such as {unexplained[0]}")

    # CHAINS
    # Every scan flop is on exactly one chain, and the chains are balanced
    # within 10% of the shortest.
    if args.chains:
        lengths = {}
        seen = {}
        with open(args.chains) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            for line in handle:
                row = dict(zip(header, line.rstrip("\n").split("\t")))
                if row.get("kind") != "flop":
                    continue
                lengths[row["chain"]] = lengths.get(row["chain"], 0) + 1
                name = row["instance"].replace("\\", "")
                seen[name] = seen.get(name, 0) + 1
        scanned = {c.name.replace("\\", "") for c in flops if c.master.startswith("SDF")}
        scanned -= spare_flops(result, args, flops)
        wanted = int(settings["SCAN_CHAINS"])
        shortest, longest = min(lengths.values(), default=0), max(lengths.values(), default=0)
        result.check("scan chains", len(lengths) == wanted and longest <= 1.1 * shortest,
                     f"{len(lengths)} chains of {shortest} to {longest} flops, {wanted} within 10% wanted")
        twice = [name for name, count in seen.items() if count > 1]
        missing = sorted(scanned - set(seen))
        stray = sorted(set(seen) - scanned)
        result.check("chain members", not (twice or missing or stray),
                     f"each of the {len(scanned)} scan flops on one chain" if not (twice or missing or stray) else
                     f"{len(missing)} scan flops on no chain, {len(twice)} on two, {len(stray)} chain members "
                     f"that are no scan flop, such as {(missing + twice + stray)[0]}")

    print(f"{result.failures} checks failed" if result.failures else "floorplan checks passed")
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
