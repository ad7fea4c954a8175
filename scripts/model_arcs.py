#!/usr/bin/env python3
"""Adds to a block's timing model what the adders' output-to-output arcs cost.

The kit's full and half adders time SN also from their own CON output. Flat
timing follows those arcs, and the timing model's writer leaves them out, so
a port whose worst path runs through CON and then SN reads better in the
model than it is. flow/output_arcs.tcl gives, for every port and for setup
and hold at a rise and at a fall, the worst slack with the arcs and without
them, once in the constraints that the model was written from (ideal inputs)
and once with the hand-off's input driver. The cost of the arcs follows the
slew at the port, so the larger of the two differences, d, is taken, and the
port's arcs move by d against the port:

- at an input, the setup or hold constraint of that edge grows by d;
- at an output, the late clock-to-output delay of that edge grows by
  d / late derate (setup), or the early one shrinks by d / early derate
  (hold), since the chip applies its cell derates to the model's delays.

Each table moves as a whole, so the model is exact at the point that flat
timing measured and keeps the writer's shape elsewhere. A port timed by a
path delay exception, or passed through to an output, can't be corrected
and fails if the arcs change its slack; so do a slack that rises with the
arcs, an arc that the model lacks and a line that can't be read. With no
difference the model is copied unchanged, byte for byte.
"""
import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_handoff import CannotRun, read_derates  # noqa: E402

# Slacks are written to 0.001 ps by one session, so any difference is real.
SMALLEST_PS = 0.001


class Failed(Exception):
    pass


def merge_differences(paths):
    """The larger difference of each port check over the tables given."""
    merged = {}
    for path in paths:
        for entry in read_differences(path):
            key = (entry["port"], entry["check"], entry["edge"])
            known = merged.get(key)
            if known and (known["clock"], known["direction"]) != (entry["clock"], entry["direction"]):
                raise Failed(f"{path}: {' '.join(key)} ends at {entry['clock']}, elsewhere at {known['clock']}")
            if not known or entry["difference"] > known["difference"]:
                merged[key] = entry
    return [merged[key] for key in sorted(merged)]


def read_differences(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    header = ["port", "direction", "check", "edge", "clock", "kind", "slack_with", "slack_without"]
    if not rows or rows[0] != header:
        raise Failed(f"{path}: the header is not {' '.join(header)}")
    found = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            raise Failed(f"{path}:{number}: {len(row)} fields, not {len(header)}")
        entry = dict(zip(header, row))
        try:
            with_arcs = float(entry["slack_with"])
            without = float(entry["slack_without"])
        except ValueError:
            raise Failed(f"{path}:{number}: a slack is not a number")
        if entry["direction"] not in ("input", "output") or entry["check"] not in ("setup", "hold") \
                or entry["edge"] not in ("rise", "fall") or entry["kind"] not in ("clock", "path_delay", "through"):
            raise Failed(f"{path}:{number}: unknown direction, check, edge or kind")
        difference = without - with_arcs
        if difference < -SMALLEST_PS:
            raise Failed(f"{path}:{number}: {entry['port']} {entry['check']} {entry['edge']} has more slack "
                         f"with the arcs ({with_arcs:.3f}) than without ({without:.3f})")
        if difference < SMALLEST_PS:
            continue
        if entry["kind"] != "clock":
            raise Failed(f"{path}:{number}: {entry['port']} {entry['check']} {entry['edge']} is timed by "
                         f"{entry['kind'].replace('_', ' ')}, which the model can't correct, and loses "
                         f"{difference:.3f} ps to the arcs")
        entry["difference"] = difference
        found.append(entry)
    return found


def group_end(text, start):
    """Index after the brace that closes the group whose '{' is at start."""
    depth = 0
    for index in range(start, len(text)):
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise Failed("a group is not closed")


def groups(text, start, end, pattern):
    """(name match, start, end) of each group whose head matches pattern."""
    found = []
    for match in re.compile(pattern).finditer(text, start, end):
        brace = text.index("{", match.start())
        close = group_end(text, brace)
        found.append((match, brace, close))
    return found


def number_text(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def move_table(text, start, end, name, delta):
    """The text with every value of the table NAME in start..end moved by delta."""
    tables = groups(text, start, end, r"\b" + re.escape(name) + r"\s*\([^)]*\)\s*\{")
    if len(tables) != 1:
        raise Failed(f"{len(tables)} tables {name} in one arc, not 1")
    _, brace, close = tables[0]
    values = re.compile(r"values\s*\((.*?)\)\s*;", re.S).search(text, brace, close)
    if not values:
        raise Failed(f"the table {name} has no values")
    inner = values.group(1)
    if not re.fullmatch(r'(\s|\\|,|"[-0-9.eE+, ]*")*', inner):
        raise Failed(f"the values of {name} can't be read")
    moved = re.sub(r'"([^"]*)"',
                   lambda quoted: '"' + NUMBER.sub(lambda n: number_text(float(n.group(0)) + delta),
                                                   quoted.group(1)) + '"', inner)
    return text[:values.start(1)] + moved + text[values.end(1):]


def attribute(text, start, end, name):
    match = re.compile(r"\b" + name + r'\s*:\s*"?([^";]*)"?\s*;').search(text, start, end)
    return match.group(1) if match else None


def correct(text, entry, derates):
    port = entry["port"]
    pins = groups(text, 0, len(text), r'\bpin\s*\(\s*"?' + re.escape(port) + r'"?\s*\)\s*\{')
    if len(pins) != 1:
        raise Failed(f"{len(pins)} pins {port} in the model, not 1")
    _, pin_start, pin_end = pins[0]
    check, edge, clock = entry["check"], entry["edge"], entry["clock"]
    if entry["direction"] == "input":
        wanted = f"{check}_rising"
        table = f"{edge}_constraint"
        delta = entry["difference"]
    else:
        wanted = "rising_edge"
        table = f"cell_{edge}"
        if check == "setup":
            delta = entry["difference"] / derates["late"]
        else:
            delta = -entry["difference"] / derates["early"]
    chosen = []
    for _, start, end in groups(text, pin_start, pin_end, r"\btiming\s*\(\s*\)\s*\{"):
        if attribute(text, start, end, "related_pin") != clock:
            continue
        if attribute(text, start, end, "timing_type") != wanted:
            continue
        if entry["direction"] == "output":
            # The writer puts the early times in the groups with an sdf_cond.
            early = attribute(text, start, end, "sdf_cond") is not None
            if early != (check == "hold"):
                continue
        chosen.append((start, end))
    if not chosen:
        raise Failed(f"port {port}: the model has no {wanted} arc from {clock} for {check}")
    # From the last group back, so that earlier spans keep their places.
    for start, end in reversed(chosen):
        try:
            text = move_table(text, start, end, table, delta)
        except Failed as error:
            raise Failed(f"port {port}: {error}")
    return text, len(chosen), delta


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("model", help="the writer's Liberty")
    parser.add_argument("differences", nargs="+", help="flow/output_arcs.tcl's tables")
    parser.add_argument("--constraints", required=True, help="the constraints that the model was written from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        with open(args.model) as handle:
            text = handle.read()
        found = merge_differences(args.differences)
        derates = read_derates(args.constraints) if found else {}
        tables = 0
        for entry in found:
            text, count, delta = correct(text, entry, derates)
            tables += count
            print(f"moved {entry['port']} {entry['check']} {entry['edge']} ({entry['direction']}, {entry['clock']}): "
                  f"{entry['difference']:.3f} ps lost to the arcs, {count} table(s) by {delta:+.3f} ps")
        if found:
            ports = len({entry["port"] for entry in found})
            note = (f" Moved by scripts/model_arcs.py: {tables} tables at {ports} ports take in the adders'"
                    f" output-to-output arcs (CON to SN), which the writer leaves out.")
            comment = re.search(r'comment\s*:\s*"([^"]*)"\s*;', text)
            if not comment:
                raise Failed(f"{args.model}: no library comment")
            text = text[:comment.end(1)] + note + text[comment.end(1):]
    except (OSError, Failed, CannotRun) as error:
        print(f"FAIL {error}")
        return 1
    # Written whole or not at all, so that make never takes a part for the model.
    with open(args.out + ".new", "w") as handle:
        handle.write(text)
    os.replace(args.out + ".new", args.out)
    if found:
        print(f"PASS {args.out}: {len(found)} port checks moved")
    else:
        print(f"PASS {args.out}: no port check loses slack to the arcs; the model is unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
