#!/usr/bin/env python3
import argparse
import os
import re
import sys
from decimal import Decimal

# Internal clock latency of each macro, in ns (the unit of the kit's views)
LATENCY_NS = {
    "fakeram_256x128": Decimal("0.070"),
    "fakeram_256x64": Decimal("0.040"),
}

CLOCK_PIN = "clk"

# Tables that move, and the sign of the move, for each kind of clock arc
SHIFTS = {
    "rising_edge": ({"cell_rise", "cell_fall"}, +1),
    "setup_rising": ({"rise_constraint", "fall_constraint"}, -1),
    "hold_rising": ({"rise_constraint", "fall_constraint"}, +1),
}

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint")


def closing_brace(text, opening):
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces after offset %d" % opening)


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([\w]+)\"?\s*;" % name, body)
    return match.group(1) if match else None


def shift_number(match, delta):
    number = Decimal(match.group(0))
    places = max(-number.as_tuple().exponent, -delta.as_tuple().exponent)
    return format(number + delta, ".%df" % places)


def shift_values(table, delta):
    def shift_list(match):
        return re.sub(r"-?\d+(?:\.\d+)?", lambda m: shift_number(m, delta), match.group(0))
    shifted, count = re.subn(r"\bvalues\s*\((?:[^()\"]|\"[^\"]*\")*\)", shift_list, table)
    if count != 1:
        raise ValueError("expected one values() in a table, found %d" % count)
    return shifted


def shift_timing(body, latency):
    arc = attribute(body, "timing_type")
    if arc not in SHIFTS:
        raise ValueError("clock arc of kind %s has no rule" % arc)
    names, sign = SHIFTS[arc]
    delta = latency * sign
    pieces = []
    position = 0
    pattern = re.compile(r"\b(%s)\s*\([^)]*\)\s*\{" % "|".join(TABLES))
    for match in pattern.finditer(body):
        if match.start() < position:
            continue
        end = closing_brace(body, match.end() - 1)
        pieces.append(body[position:match.start()])
        table = body[match.start():end + 1]
        pieces.append(shift_values(table, delta) if match.group(1) in names else table)
        position = end + 1
    pieces.append(body[position:])
    return "".join(pieces)


def drop_power(text):
    """Take out the macro's own power, so that the estimate alone stands for it."""
    pieces = []
    position = 0
    groups = 0
    for match in re.finditer(r"[ \t]*\b(internal_power|leakage_power)\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        end = closing_brace(text, match.end() - 1)
        pieces.append(text[position:match.start()])
        position = end + 1
        if text[position:position + 1] == "\n":
            position += 1
        groups += 1
    pieces.append(text[position:])
    text, leakages = re.subn(r"[ \t]*\bcell_leakage_power\s*:[^;]*;[ \t]*\n?", "", "".join(pieces))
    if groups == 0 and leakages == 0:
        raise ValueError("the view carries no power to drop")
    return text, groups + leakages


def derive(text, latency, clock=CLOCK_PIN):
    pieces = []
    position = 0
    arcs = 0
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        end = closing_brace(text, match.end() - 1)
        body = text[match.end():end]
        pieces.append(text[position:match.end()])
        if attribute(body, "related_pin") == clock:
            body = shift_timing(body, latency)
            arcs += 1
        pieces.append(body)
        position = end
    pieces.append(text[position:])
    if arcs == 0:
        raise ValueError("no arc is related to pin %s" % clock)
    return "".join(pieces), arcs


def parse_latency(word):
    name, _, value = word.partition("=")
    if not value:
        raise argparse.ArgumentTypeError("expected NAME=NS, got %s" % word)
    return name, Decimal(value)


def main():
    parser = argparse.ArgumentParser(
        description="Write SRAM timing views whose clock arcs carry the macro's internal clock latency "
                    "and which carry no power of their own.")
    parser.add_argument("--kit", required=True, help="folder of the kit's Liberty views")
    parser.add_argument("--out", required=True, help="folder for the derived views")
    parser.add_argument("--latency", action="append", type=parse_latency, default=[],
                        metavar="NAME=NS", help="replace the latency of one macro")
    parser.add_argument("--keep-power", action="store_true",
                        help="keep the kit's power tables, for the layout's views")
    parser.add_argument("macros", nargs="*", help="macros to derive (default: all that have a latency)")
    options = parser.parse_args()

    latencies = dict(LATENCY_NS)
    latencies.update(options.latency)
    os.makedirs(options.out, exist_ok=True)

    for name in options.macros or sorted(LATENCY_NS):
        if name not in latencies:
            parser.error("no latency is known for %s" % name)
        with open(os.path.join(options.kit, name + ".lib")) as source:
            text = source.read()
        view, arcs = derive(text, latencies[name])
        dropped = 0
        if not options.keep_power:
            view, dropped = drop_power(view)
        path = os.path.join(options.out, name + ".lib")
        with open(path + ".tmp", "w") as target:
            target.write(view)
        os.replace(path + ".tmp", path)
        power = "power kept" if options.keep_power else "%d power statements dropped" % dropped
        print("%s: %d clock arcs moved by %s ns, %s" % (path, arcs, latencies[name], power))


if __name__ == "__main__":
    sys.exit(main())
