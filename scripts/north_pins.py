#!/usr/bin/env python3
import argparse
import csv
import re
import sys

LINKS = 8

# Bits of each north signal that one link carries.
LINK_WIDTHS = {
    "work_valid": 1,
    "work_ready": 1,
    "work_data": 128,
    "cpl_valid": 1,
    "cpl_ready": 1,
    "cpl_data": 32,
}

PIN_NAME = re.compile(r"^(\w+)(?:\[(\d+)\])?$")
PORT_SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")

# Pin shapes are given relative to the placement point, so each orientation
# flips their corners.
ORIENTATIONS = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}


def read_pins(path):
    units = 1000
    die = None
    statements = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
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
                text = line.strip()
                if text.startswith("- "):
                    statements.append(text[2:])
                elif statements:
                    statements[-1] += " " + text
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
    return units, die, pins


def main():
    parser = argparse.ArgumentParser(description="North pin order of the routed block, west to east, by link.")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--out", required=True, help="CSV file to write")
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)
    west, _, east, north = die
    width = east - west
    north_pins = [pin for pin in pins if pin["y"][1] == north]

    # LINK NUMBERS
    problems = []
    rows = []
    for pin in north_pins:
        match = PIN_NAME.match(pin["pin"])
        signal = match.group(1) if match else ""
        if signal not in LINK_WIDTHS:
            problems.append(f"{pin['pin']} is on the north edge but carries no link")
            continue
        bit = int(match.group(2) or 0)
        link = bit // LINK_WIDTHS[signal]
        rows.append((pin, signal, link))
    rows.sort(key=lambda row: (row[0]["x"][0], row[0]["pin"]))

    # EIGHTHS OF THE EDGE
    counts = [0] * LINKS
    for pin, signal, link in rows:
        counts[link] += 1
        low = west + link * width / LINKS
        high = west + (link + 1) * width / LINKS
        if pin["x"][0] < low or pin["x"][1] > high:
            problems.append(f"{pin['pin']} of link {link} lies at x {pin['x'][0] / units:.3f} "
                            f"to {pin['x'][1] / units:.3f} um, outside {low / units:.3f} to {high / units:.3f} um")
    expected = sum(LINK_WIDTHS.values())
    for link, count in enumerate(counts):
        if count != expected:
            problems.append(f"link {link} has {count} north pins, not {expected}")
    if rows and rows[0][2] != 0:
        problems.append(f"the westmost north pin {rows[0][0]['pin']} belongs to link {rows[0][2]}, not link 0")
    placed_names = {pin["pin"] for pin, _, _ in rows}
    for pin in pins:
        match = PIN_NAME.match(pin["pin"])
        if match and match.group(1) in LINK_WIDTHS and pin["pin"] not in placed_names:
            problems.append(f"{pin['pin']} is not on the north edge")

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "signal", "link", "layer", "x_um", "y_um"])
        for pin, signal, link in rows:
            x = sum(pin["x"]) / 2 / units
            y = sum(pin["y"]) / 2 / units
            writer.writerow([pin["pin"], signal, link, pin["layer"], f"{x:.3f}", f"{y:.3f}"])

    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        return 1
    spans = []
    for link in range(LINKS):
        xs = [sum(pin["x"]) / 2 / units for pin, _, number in rows if number == link]
        spans.append(f"link {link}: {len(xs)} pins, {min(xs):.3f} to {max(xs):.3f} um")
    print(f"PASS  {len(rows)} north pins, link 0 westmost, each link within its eighth of {width / units:.3f} um")
    print("\n".join(spans))
    return 0


if __name__ == "__main__":
    sys.exit(main())
