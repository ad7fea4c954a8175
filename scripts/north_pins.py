#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
import textwrap

LINKS = 8

# The order of one link's pins from the west, each signal from bit 0 up.
SIGNALS = ["work_valid", "work_ready", "work_data", "cpl_valid", "cpl_ready", "cpl_data"]

PIN_NAME = re.compile(r"^(\w+)(?:\[(\d+)\])?$")
PORT_SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
TRACKS = re.compile(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", re.M)

# Pin shapes are given relative to the placement point, so each orientation
# flips their corners.
ORIENTATIONS = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}


def read_pins(path):
    """Units, die, track steps by axis and layer, and the signal pins with their shapes."""
    units = 1000
    die = None
    statements = []
    in_pins = False
    with open(path) as handle:
        text = handle.read()
    tracks = {}
    for axis, origin, count, step, layer in TRACKS.findall(text):
        tracks.setdefault((axis, layer), int(step))
    for line in text.splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = tuple(numbers[:4])
        elif line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins:
            line = line.strip()
            if line.startswith("- "):
                statements.append(line[2:])
            elif statements:
                statements[-1] += " " + line
    if die is None:
        raise SystemExit(f"{path}: no DIEAREA")

    pins = []
    for statement in statements:
        if "+ SPECIAL" in statement:
            continue
        name = statement.split()[0]
        shape = PORT_SHAPE.search(statement)
        placed = PLACEMENT.search(statement)
        if not shape or not placed:
            raise SystemExit(f"{path}: pin {name} has no placed shape")
        layer = shape.group(1)
        x1, y1, x2, y2 = (int(value) for value in shape.groups()[1:])
        x, y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
        if orientation not in ORIENTATIONS:
            raise SystemExit(f"{path}: pin {name} has orientation {orientation}")
        flip_x, flip_y = ORIENTATIONS[orientation]
        xs = sorted((x + flip_x * x1, x + flip_x * x2))
        ys = sorted((y + flip_y * y1, y + flip_y * y2))
        pins.append({"pin": name, "layer": layer, "x": xs, "y": ys})
    return units, die, tracks, pins


def north_links(pins, die, units, tracks, signals=SIGNALS):
    """Each link's north pins from the west, checked against link 0's pattern.

    Every link must hold the pattern's pins in its order, and each pin the
    layer and width of link 0's, at link 0's offset from the west end of the
    eighth to within half a track of the layer. Returns the pattern, the pins
    of each link and the problems found.
    """
    west, _, east, north = die
    eighth = (east - west) / LINKS
    problems = []

    # PATTERN
    bits = {signal: 0 for signal in signals}
    for pin in pins:
        match = PIN_NAME.match(pin["pin"])
        if match and match.group(1) in bits:
            bits[match.group(1)] += 1
    widths = {}
    for signal in signals:
        if bits[signal] == 0 or bits[signal] % LINKS:
            problems.append(f"{signal} has {bits[signal]} pins, which do not divide into {LINKS} links")
        widths[signal] = max(bits[signal] // LINKS, 1)
    pattern = [(signal, bit) for signal in signals for bit in range(widths[signal])]

    # LINKS
    links = [[] for _ in range(LINKS)]
    for pin in pins:
        match = PIN_NAME.match(pin["pin"])
        if not match or match.group(1) not in widths:
            if pin["y"][1] == north:
                problems.append(f"{pin['pin']} is on the north edge but carries no link")
            continue
        signal = match.group(1)
        index = int(match.group(2) or 0)
        link, bit = divmod(index, widths[signal])
        if pin["y"][1] != north:
            problems.append(f"{pin['pin']} of link {link} is not on the north edge")
            continue
        if link >= LINKS:
            problems.append(f"{pin['pin']} belongs to no link")
            continue
        centre = (pin["x"][0] + pin["x"][1]) / 2
        links[link].append(dict(pin, signal=signal, bit=bit, link=link, centre=centre,
                                width=pin["x"][1] - pin["x"][0], offset=centre - west - link * eighth))
        if pin["x"][0] < west + link * eighth or pin["x"][1] > west + (link + 1) * eighth:
            problems.append(f"{pin['pin']} of link {link} at x {centre / units:.3f} um lies outside the "
                            f"link's eighth, {(west + link * eighth) / units:.3f} to "
                            f"{(west + (link + 1) * eighth) / units:.3f} um")
    for link in links:
        link.sort(key=lambda pin: pin["centre"])

    # ORDER
    for number, link in enumerate(links):
        if len(link) != len(pattern):
            problems.append(f"link {number} has {len(link)} north pins, not {len(pattern)}")
            continue
        for position, (pin, wanted) in enumerate(zip(link, pattern)):
            if (pin["signal"], pin["bit"]) != wanted:
                problems.append(f"link {number}: pin {position} from the west is {pin['pin']} "
                                f"({pin['signal']} bit {pin['bit']} of the link), the pattern has "
                                f"{wanted[0]} bit {wanted[1]} there")
                break

    # LAYER, WIDTH AND OFFSET
    reference = {(pin["signal"], pin["bit"]): pin for pin in links[0]}
    for number, link in enumerate(links[1:], start=1):
        for pin in link:
            first = reference.get((pin["signal"], pin["bit"]))
            if first is None:
                continue
            step = tracks.get(("X", pin["layer"]))
            if step is None:
                problems.append(f"{pin['pin']}: the DEF has no vertical tracks on {pin['layer']}")
                continue
            if pin["layer"] != first["layer"]:
                problems.append(f"{pin['pin']} of link {number} is on {pin['layer']}, "
                                f"link 0's {first['pin']} on {first['layer']}")
            if pin["width"] != first["width"]:
                problems.append(f"{pin['pin']} of link {number} is {pin['width'] / units:.3f} um wide, "
                                f"link 0's {first['pin']} {first['width'] / units:.3f} um")
            apart = pin["offset"] - first["offset"]
            if abs(apart) > step / 2 + 1e-6:
                problems.append(f"{pin['pin']} of link {number} lies {pin['offset'] / units:.3f} um into its "
                                f"eighth, link 0's {first['pin']} {first['offset'] / units:.3f} um: "
                                f"{apart / units:+.3f} um apart, more than half a track ({step / 2 / units:.3f} um)")
    return pattern, links, problems


def write_pattern(path, die, units, tracks, links):
    west, _, east, _ = die
    eighth = (east - west) / LINKS
    layer = links[0][0]["layer"]
    step = tracks[("X", layer)]
    counts = {}
    for pin in links[0]:
        counts[pin["signal"]] = counts.get(pin["signal"], 0) + 1
    widths = ", ".join(f"{count} for {signal}" for signal, count in counts.items() if count > 1) + ", 1 otherwise"
    statement = (
        f"Every link k, from 0 at the west to {LINKS - 1} at the east, repeats the pins of link 0 below, "
        f"shifted east by k W/8 rounded to the nearest {layer} track ({step / units:.3f} um). W is the die "
        f"width, {(east - west) / units:.3f} um, so W/8 is {eighth / units:.5f} um and the shift differs "
        f"from k W/8 by at most half a track ({step / 2 / units:.3f} um). Bit b of a signal in link k is "
        f"port bit w k + b, where w is the signal's width in a link ({widths}). Offsets are pin centres "
        f"from the west end of the link's eighth."
    )
    lines = [
        "North pin pattern of vfe",
        "",
        *textwrap.wrap(statement, 78),
        "",
        f"{'link':>4}  {'k W/8 um':>10}  {'shift um':>10}  {'difference um':>13}",
    ]
    for number, link in enumerate(links):
        shift = link[0]["centre"] - links[0][0]["centre"]
        lines.append(f"{number:>4}  {number * eighth / units:>10.5f}  {shift / units:>10.3f}  "
                     f"{(shift - number * eighth) / units:>+13.5f}")
    lines += ["", f"{'position':>8}  {'pin of link 0':<16}  {'signal':<10}  {'bit':>3}  {'layer':<5}  "
                  f"{'offset um':>9}  {'width um':>8}"]
    for position, pin in enumerate(links[0]):
        lines.append(f"{position:>8}  {pin['pin']:<16}  {pin['signal']:<10}  {pin['bit']:>3}  {pin['layer']:<5}  "
                     f"{pin['offset'] / units:>9.3f}  {pin['width'] / units:>8.3f}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="North pin order of the routed block, west to east, by link.")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--out", required=True, help="CSV file of every north pin")
    parser.add_argument("--pattern", help="text file of one link's pattern")
    args = parser.parse_args()

    units, die, tracks, pins = read_pins(args.def_file)
    pattern, links, problems = north_links(pins, die, units, tracks)

    # WHOLE-TRACK SHIFTS
    # The pattern file states that each link is link 0 moved by whole tracks,
    # so that is held exactly here.
    eighth = (die[2] - die[0]) / LINKS
    if not problems:
        step = tracks[("X", links[0][0]["layer"])]
        for number, link in enumerate(links):
            wanted = math.floor(number * eighth / step + 0.5) * step
            moved = [pin["pin"] for pin, first in zip(link, links[0]) if pin["centre"] - first["centre"] != wanted]
            if moved:
                more = f" and {len(moved) - 1} more pins" if len(moved) > 1 else ""
                problems.append(f"link {number}: {moved[0]}{more} not at link 0's place moved by "
                                f"{wanted / units:.3f} um")

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "signal", "link", "layer", "x_um", "y_um", "width_um", "offset_um"])
        for link in links:
            for pin in link:
                writer.writerow([pin["pin"], pin["signal"], pin["link"], pin["layer"],
                                 f"{pin['centre'] / units:.3f}", f"{sum(pin['y']) / 2 / units:.3f}",
                                 f"{pin['width'] / units:.3f}", f"{pin['offset'] / units:.5f}"])

    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        return 1
    if args.pattern:
        write_pattern(args.pattern, die, units, tracks, links)
    print(f"PASS  {LINKS} links of {len(pattern)} north pins, each link 0's pattern moved by whole tracks "
          f"nearest k W/8, W/8 = {eighth / units:.5f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
