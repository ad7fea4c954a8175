#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import re
import sys
import time
from collections import defaultdict, deque

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
BUFFERS = ("BUF", "CKBUF")
INVERTERS = ("INV", "CKINV")
GATES = ("ICG",)
FLOPS = ("DFF", "SDF")
LATCHES = ("DLL", "DHL")
MACROS = ("fakeram",)
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
CONSTANTS = {"0": "1'b0", "1": "1'b1", "x": "1'bx", "z": "1'bz"}

# Cell classes after the clock network, in the order of the report
CLASSES = [
    ("gate_rtl", "clock gates, RTL"),
    ("gate_inferred", "clock gates, inferred"),
    ("flop_rtl_gated", "flops behind RTL gates"),
    ("flop_inferred_gated", "flops behind inferred gates"),
    ("flop_every_cycle", "flops clocked every cycle"),
    ("flop_gated_in_revision", "flops clocked every cycle, gated in the revision"),
    ("flop_untraced", "flops with an untraced clock"),
    ("lockup_latch", "lockup latches"),
    ("logic", "logic"),
    ("spare", "spare cells"),
    ("physical", "fill, tap and decap"),
]
CLOCK_PARTS = [
    ("clock_network_gates_macros", "to gates and macros only"),
    ("clock_network_flops", "to flops and other sinks"),
    ("clock_network_gated", "behind a clock gate"),
]

TOKEN = re.compile(r"""
    \s+ | //[^\n]* | /\*.*?\*/
    | ( \\\S+
      | [A-Za-z_][A-Za-z0-9_$]*
      | \d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+
      | \d+
      | `[^\n]*
      | \S )
""", re.S | re.X)


class Failure(Exception):
    pass


# VERILOG READER

def literal_bits(text):
    # Bits of a literal, least significant first.
    text = text.replace(" ", "").replace("_", "").lower()
    if "'" not in text:
        value = int(text)
        return [CONSTANTS[bit] for bit in reversed(format(value, "032b"))]
    size, rest = text.split("'", 1)
    rest = rest.lstrip("s")
    base, digits = rest[0], rest[1:].replace("?", "z")
    if base == "d":
        bits = [digits] if digits in ("x", "z") else list(format(int(digits), "b"))
    else:
        width = {"b": 1, "o": 3, "h": 4}[base]
        radix = {"b": 2, "o": 8, "h": 16}[base]
        bits = []
        for digit in digits:
            bits += [digit] * width if digit in "xz" else list(format(int(digit, radix), f"0{width}b"))
    size = int(size) if size else max(32, len(bits))
    fill = bits[0] if bits[0] in "xz" else "0"
    bits = ([fill] * size + bits)[-size:]
    return [CONSTANTS[bit] for bit in reversed(bits)]


class Netlist:
    def __init__(self, path):
        self.path = path
        try:
            with open(path, encoding="utf-8") as handle:
                self.text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise Failure(f"cannot read {path}: {error}")
        self.words = [word for word in TOKEN.findall(self.text) if word]
        self.end = len(self.words)
        self.words += [""] * 8  # lets the fast path look ahead without a bounds check
        self.index = 0
        self.parse()
        self.connect()

    def where(self, index):
        # Only an error pays for the second pass that finds the line.
        count = 0
        for match in TOKEN.finditer(self.text):
            if match.group(1):
                if count == index:
                    return f"{self.path}:{self.text.count(chr(10), 0, match.start(1)) + 1}"
                count += 1
        return f"{self.path}:{self.text.rstrip().count(chr(10)) + 1}"

    def fail(self, message):
        word = self.words[self.index] if self.index < self.end else "end of file"
        raise Failure(f"{self.where(self.index)}: {message}, found '{word[:40]}'")

    def peek(self):
        return self.words[self.index] if self.index < self.end else ""

    def take(self, expected=None):
        if self.index >= self.end:
            self.fail(f"expected '{expected}'" if expected else "unexpected end of file")
        word = self.words[self.index]
        if expected is not None and word != expected:
            self.fail(f"expected '{expected}'")
        self.index += 1
        return word

    def name(self):
        word = self.take()
        if word[0] == "\\":
            return word[1:]
        if word[0].isalpha() or word[0] == "_":
            return word
        self.index -= 1
        self.fail("expected a name")

    def number(self):
        word = self.take()
        if not word.isdigit():
            self.index -= 1
            self.fail("expected a number")
        return int(word)

    def bus(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    # MODULES
    def parse(self):
        modules = {}
        while self.index < self.end:
            word = self.peek()
            if re.match(r"`(timescale|default_nettype)\b", word):
                self.index += 1
            elif word == "module":
                module = self.module()
                if module["name"] in modules:
                    raise Failure(f"{self.path}: module {module['name']} is defined twice")
                modules[module["name"]] = module
            else:
                self.fail("expected a module")
        if not modules:
            raise Failure(f"{self.path}: no module")

        # A flat netlist may carry empty stubs of its macros, so the top is
        # the module that no other instantiates.
        used = {cell for module in modules.values() for cell, _, _ in module["cells"].values()}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise Failure(f"{self.path}: {len(tops)} top modules ({' '.join(tops[:5])}), expected one")
        self.module = modules[tops[0]]
        for name, (cell, _, _) in self.module["cells"].items():
            if cell in modules and modules[cell]["cells"]:
                raise Failure(f"{self.path}: instance {name} of module {cell} makes the netlist hierarchical")

    def module(self):
        self.take("module")
        module = {"name": self.name(), "ports": {}, "buses": {}, "assigns": [], "cells": {}}
        header = []
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    self.fail("port declarations in the module header are not supported")
                header.append(self.name())
                if self.peek() != ")":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            start = self.index
            word = self.peek()
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout"):
                self.take()
                if self.peek() in ("wire", "reg"):
                    self.take()
                self.declaration(module, word)
            elif word in ("wire", "tri", "supply0", "supply1"):
                self.take()
                self.declaration(module, word)
            elif word == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    module["assigns"].append((left, self.expression(), start))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif not word or word in ("module", "reg", "always", "initial", "parameter", "generate", "function"):
                self.fail("expected a declaration, an assign or an instance")
            else:
                self.instance(module, start)

        missing = [port for port in header if port not in module["ports"]]
        if missing:
            raise Failure(f"{self.path}: port {missing[0]} of module {module['name']} has no direction")
        return module

    def declaration(self, module, keyword):
        bus = self.bus() if self.peek() == "[" else None
        while True:
            name = self.name()
            if bus:
                module["buses"][name] = bus
            if keyword in ("input", "output", "inout"):
                module["ports"][name] = (keyword, bus)
            elif keyword.startswith("supply"):
                module["assigns"].append(([(name, None, None)], [(None, f"1'b{keyword[-1]}")], self.index))
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module, start):
        cell = self.name()
        if self.peek() == "#":
            self.fail("parameters on an instance are not supported")
        name = self.name()
        self.take("(")
        pins = {}
        words = self.words
        while self.peek() != ")":
            index = self.index
            # Fast path for the usual .PIN(net) and .PIN(bus[3]) forms.
            if words[index] == "." and words[index + 2] == "(" and words[index + 4] in (")", "["):
                pin, net = words[index + 1], words[index + 3]
                if pin[0] == "\\":
                    pin = pin[1:]
                if net[0] == "\\":
                    net = net[1:]
                if (pin[0].isalpha() or pin[0] == "_") and (net[0].isalpha() or net[0] == "_"):
                    if words[index + 4] == ")":
                        pins[pin] = [(net, None, None)]
                        self.index = index + 5
                    elif words[index + 5].isdigit() and words[index + 6] == "]" and words[index + 7] == ")":
                        bit = int(words[index + 5])
                        pins[pin] = [(net, bit, bit)]
                        self.index = index + 8
                    if self.index != index:
                        if words[self.index] == ",":
                            self.index += 1
                        continue
            if self.peek() != ".":
                self.fail(f"connections of {name} must be by pin name")
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module["cells"]:
            self.index = start
            self.fail(f"instance {name} appears twice")
        module["cells"][name] = (cell, pins, start)

    def expression(self):
        # A list of references, each (name, msb, lsb) or (None, literal).
        word = self.peek()
        if word == "{":
            self.take("{")
            if self.peek().isdigit() and self.words[self.index + 1] == "{":
                count = self.number()
                inner = self.expression()
                self.take("}")
                return inner * count
            refs = []
            while True:
                refs += self.expression()
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return refs
        if word[:1].isdigit() or word[:1] == "'":
            self.take()
            try:
                literal_bits(word)
            except (ValueError, KeyError, IndexError):
                self.index -= 1
                self.fail("cannot read the literal")
            return [(None, word)]
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            msb = lsb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
            self.take("]")
            return [(name, msb, lsb)]
        return [(name, None, None)]

    # CONNECTIVITY
    def bits(self, refs, start):
        # Bits most significant first. A bus bit is (name, index), so the
        # escaped scalar \a[0] stays apart from bit 0 of bus a.
        buses = self.module["buses"]
        found = []
        for ref in refs:
            if ref[0] is None:
                found += reversed(literal_bits(ref[1]))
                continue
            name, msb, lsb = ref
            bus = buses.get(name)
            if msb is None:
                if bus is None:
                    found.append(name)
                    continue
                msb, lsb = bus
            elif bus is None:
                self.index = start
                self.fail(f"{name}[{msb}] selects from a net that is not a bus")
            elif not (min(bus) <= msb <= max(bus) and min(bus) <= lsb <= max(bus)):
                self.index = start
                self.fail(f"{name}[{msb}:{lsb}] is outside [{bus[0]}:{bus[1]}]")
            step = -1 if msb >= lsb else 1
            found += [(name, index) for index in range(msb, lsb + step, step)]
        return found

    def find(self, net):
        parent = self.parent
        root = net
        while root in parent:
            root = parent[root]
        while net != root:
            parent[net], net = root, parent[net]
        return root

    def join(self, first, second, start):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first in CONSTANTS.values() and second in CONSTANTS.values():
            self.index = start
            self.fail(f"an assign joins the constants {first} and {second}")
        if first in CONSTANTS.values():
            first, second = second, first
        self.parent[first] = second

    def connect(self):
        module = self.module
        self.parent = {}
        for left, right, start in module["assigns"]:
            left_bits, right_bits = self.bits(left, start), self.bits(right, start)
            if any(bit in CONSTANTS.values() for bit in left_bits):
                self.index = start
                self.fail("assign to a constant")
            # Verilog aligns both sides on their least significant bit.
            for target, source in zip(reversed(left_bits), reversed(right_bits)):
                self.join(target, source, start)
            for target in left_bits[:max(0, len(left_bits) - len(right_bits))]:
                self.join(target, "1'b0", start)

        self.cells = {}
        self.loads = defaultdict(list)
        parent = self.parent
        for name, (cell, pins, start) in module["cells"].items():
            connected = {}
            for pin, refs in pins.items():
                nets = [self.find(bit) if bit in parent else bit for bit in self.bits(refs, start)]
                connected[pin] = nets
                for net in nets:
                    self.loads[net].append((name, pin))
            self.cells[name] = (cell, connected)
        del self.words, self.text

    def port_net(self, port):
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        base, index = (match[1], int(match[2])) if match else (port, None)
        declared = self.module["ports"].get(base)
        if declared is None or declared[0] != "input" or (declared[1] is None) != (index is None):
            return None
        if index is None:
            return self.find(base)
        if not min(declared[1]) <= index <= max(declared[1]):
            return None
        return self.find((base, index))

    def pin_net(self, instance, pin):
        nets = self.cells[instance][1].get(pin)
        if not nets or len(nets) != 1 or nets[0] in CONSTANTS.values():
            return None
        return nets[0]


# CLOCK TRACE

def kind_of(cell):
    for prefixes, kind in ((BUFFERS, "buffer"), (INVERTERS, "buffer"), (GATES, "gate"), (FLOPS, "flop"),
                           (LATCHES, "latch"), (MACROS, "macro"), (PHYSICAL, "physical")):
        if cell.startswith(prefixes):
            return kind
    return "logic"


CLOCK_PINS = {"buffer": "A", "gate": "CLK", "flop": "CLK", "latch": "CLK", "macro": "clk"}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}  # outputs of the kit's cells and macros


class Trace:
    def __init__(self, netlist, clocks, rtl_gates):
        self.kinds = {name: kind_of(cell) for name, (cell, _) in netlist.cells.items()}
        self.rtl = {name for name, kind in self.kinds.items()
                    if kind == "gate" and fnmatch.fnmatchcase(name, rtl_gates)}
        missing = []
        label = {}
        queue = deque()
        for port in clocks:
            net = netlist.port_net(port)
            if net is None:
                missing.append(port)
            elif net not in label:
                label[net] = (port, ())
                queue.append(net)
        if missing:
            raise Failure(f"{netlist.path}: no clock input port {', '.join(missing)} "
                          f"in module {netlist.module['name']}")

        # Every net has one driver, so the first label a net gets is its only one.
        self.buffers = {}
        self.clocked = {}
        self.stray = set()
        while queue:
            net = queue.popleft()
            port, gates = label[net]
            for instance, pin in netlist.loads.get(net, ()):
                if pin in OUTPUT_PINS:
                    continue
                kind = self.kinds[instance]
                if CLOCK_PINS.get(kind) != pin:
                    self.stray.add((instance, pin))
                    continue
                if kind == "buffer":
                    self.buffers[instance] = (port, gates)
                    output, after = netlist.pin_net(instance, "Y"), gates
                elif kind == "gate":
                    self.clocked[instance] = (port, gates)
                    output, after = netlist.pin_net(instance, "GCLK"), gates + (instance,)
                else:
                    self.clocked[instance] = (port, gates)
                    continue
                if output is not None and output not in label:
                    label[output] = (port, after)
                    queue.append(output)

        # Spare flops have their clock on their island's tie, and are a
        # class of their own.
        self.untraced = sorted(name for name, kind in self.kinds.items()
                               if kind in ("flop", "latch", "gate", "macro") and name not in self.clocked
                               and not name.startswith("spare_"))

        # Buffers by what their output reaches before the next gate, taken in
        # reverse order of the trace so that every later buffer is settled first.
        reach = {}
        for instance in reversed(list(self.buffers)):
            output = netlist.pin_net(instance, "Y")
            mask = 0
            for load, pin in netlist.loads.get(output, ()) if output is not None else ():
                if pin in OUTPUT_PINS:
                    continue
                kind = self.kinds[load]
                if CLOCK_PINS.get(kind) != pin:
                    mask |= 4
                elif kind == "buffer":
                    mask |= reach.get(load, 4)
                elif kind in ("gate", "macro"):
                    mask |= 2
                else:
                    mask |= 1
            reach[instance] = mask
        self.parts = {}
        for instance, (port, gates) in self.buffers.items():
            if gates:
                self.parts[instance] = "clock_network_gated"
            elif reach[instance] == 2:
                self.parts[instance] = "clock_network_gates_macros"
            else:
                self.parts[instance] = "clock_network_flops"

    def flop_class(self, instance):
        if instance not in self.clocked:
            return "flop_untraced"
        gates = self.clocked[instance][1]
        if not gates:
            return "flop_every_cycle"
        return "flop_rtl_gated" if gates[-1] in self.rtl else "flop_inferred_gated"

    def behind_inferred(self, instance):
        return instance in self.clocked and any(gate not in self.rtl for gate in self.clocked[instance][1])


# POWER TABLE

def read_power(path):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")
    if not lines:
        raise Failure(f"{path}: empty file")
    if lines[0].split("\t") != COLUMNS:
        raise Failure(f"{path}:1: header must be {' '.join(COLUMNS)}")
    if len(lines) == 1:
        raise Failure(f"{path}: no instances")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
            raise Failure(f"{path}:{number}: expected {len(COLUMNS)} fields, found '{line[:60]}'")
        try:
            values = internal, switching, leakage, total = tuple(map(float, fields[2:]))
        except ValueError:
            raise Failure(f"{path}:{number}: cannot read the power of {fields[0]}")
        # The total is rounded as written, so allow a part in a million. A
        # NaN or an infinity fails every comparison. Internal power alone may
        # be negative, as a library's internal energy can be for a transition.
        if not (switching >= 0.0 and leakage >= 0.0 and total >= 0.0
                and abs(internal + switching + leakage - total) <= 1e-6 * total + 1e-18):
            if not (math.isfinite(sum(values)) and min(switching, leakage, total) >= 0.0):
                raise Failure(f"{path}:{number}: power of {fields[0]} is negative or not finite")
            raise Failure(f"{path}:{number}: total of {fields[0]} differs from the sum of its parts")
        if fields[0] in rows:
            raise Failure(f"{path}:{number}: instance {fields[0]} appears twice")
        rows[fields[0]] = (fields[1], values)
    return rows


def unit_of(instance):
    return instance.split(".", 1)[0] if "." in instance else "top"


def listing(lines, limit=20):
    if len(lines) > limit:
        return lines[:limit] + [f"  ... and {len(lines) - limit} more"]
    return lines


# SUMS
# A sum is [count, internal, switching, leakage, total] in watts.

def tally(entries):
    found = [0, 0.0, 0.0, 0.0, 0.0]
    for entry in entries:
        for index in range(5):
            found[index] += entry[index]
    return found


def classify(netlist, trace, power, revision):
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, values) in power.items():
        kind = trace.kinds.get(name, "physical")
        unit = unit_of(name)
        if name.startswith("spare_"):
            key = "spare"
        elif name in trace.buffers:
            key, unit = trace.parts[name], "-"
        elif kind == "gate":
            key = "gate_rtl" if name in trace.rtl else "gate_inferred"
        elif kind == "flop":
            key = trace.flop_class(name)
            if key == "flop_every_cycle" and revision and name in revision["gated"]:
                key = "flop_gated_in_revision"
        elif kind == "latch":
            key = "lockup_latch"
        elif kind == "macro":
            key = "sram_macro"
        elif kind == "physical":
            key = "physical"
        else:
            key = "logic"
        entry = sums[(key, unit)]
        entry[0] += 1
        entry[1] += values[0]
        entry[2] += values[1]
        entry[3] += values[2]
        entry[4] += values[3]
    return sums


# REPORT

def milliwatts(value):
    return f"{value * 1e3:.3f}"


def table(headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule]


def power_row(label, found, whole=None):
    row = [label, found[0]] + [milliwatts(value) for value in found[1:]]
    if whole is not None:
        row.append(f"{100.0 * found[4] / whole:.1f}" if whole else "-")
    return row


def report(options, netlist, trace, power, revision, sums):
    def summed(keys, units=None):
        return tally(entry for (key, unit), entry in sums.items()
                     if key in keys and (units is None or unit in units))

    clock_keys = [key for key, _ in CLOCK_PARTS]
    cell_keys = clock_keys + [key for key, _ in CLASSES]
    present = {key for key, _ in sums}
    optional = {"flop_gated_in_revision": bool(revision), "flop_untraced": "flop_untraced" in present,
                "lockup_latch": "lockup_latch" in present}
    cells = summed(cell_keys)
    whole = cells[4]

    # BY CLASS
    headers = ["class", "count", "internal", "switching", "leakage", "total", "share %"]
    rows = [power_row("clock network", summed(clock_keys), whole)]
    rows += [power_row(label, summed([key]), whole) for key, label in CLASSES if optional.get(key, True)]
    rows.append(power_row("cell total", cells, whole))
    class_table = table(headers, rows)
    macro_units = sorted(unit for key, unit in sums if key == "sram_macro")
    rows = [power_row(f"SRAM macros, {unit}", sums[("sram_macro", unit)]) for unit in macro_units]
    rows.append(power_row("SRAM macros", summed(["sram_macro"])))
    macro_table = table(headers[:-1], rows)

    # BY UNIT
    flops = [("flop_rtl_gated", "RTL-gated"), ("flop_inferred_gated", "inferred-gated"),
             ("flop_every_cycle", "every cycle")]
    if revision:
        flops.append(("flop_gated_in_revision", "gated in revision"))
    others = [(["flop_untraced"], "untraced"), (["lockup_latch"], "latches")]
    others = [(keys, name) for keys, name in others if optional[keys[0]]]
    others += [(["gate_rtl", "gate_inferred"], "gates"), (["logic", "physical"], "logic")]
    headers = (["unit"] + [f"{name} flops" for _, name in flops] + [f"{name} mW" for _, name in flops]
               + [f"{name} mW" for _, name in others] + ["total mW"])
    units = sorted({unit for key, unit in sums if key not in clock_keys and key != "sram_macro"},
                   key=lambda unit: (unit == "top", unit))

    def unit_row(label, scope):
        row = [label] + [summed([key], scope)[0] for key, _ in flops]
        row += [milliwatts(summed([key], scope)[4]) for key, _ in flops]
        row += [milliwatts(summed(keys, scope)[4]) for keys, _ in others]
        return row + [milliwatts(summed([key for key, _ in CLASSES], scope)[4])]

    rows = [unit_row(unit, [unit]) for unit in units]
    rows.append(["clock network"] + [""] * (len(headers) - 2) + [milliwatts(summed(clock_keys)[4])])
    rows.append(unit_row("cell total", None)[:-1] + [milliwatts(whole)])
    unit_table = table(headers, rows)

    # CLOCK NETWORK
    rows = [power_row(label, summed([key])) for key, label in CLOCK_PARTS]
    rows.append(power_row("clock network", summed(clock_keys)))
    clock_table = table(["buffers and inverters", "count", "internal", "switching", "leakage", "total"], rows)
    ports = defaultdict(int)
    for port, _ in trace.buffers.values():
        ports[port] += 1

    # NOTES
    notes = [
        f"The netlist is {os.path.basename(options.netlist)} (module {netlist.module['name']}, "
        f"{len(netlist.cells)} instances) and the power run is {os.path.basename(options.instances)} "
        f"({len(power)} instances). Powers are in mW.",
        "",
        f"The clock network is traced from {', '.join(options.clock)} through buffers, inverters and the "
        "outputs of clock gates, and ends at the clock pins of flops, latches, gates and SRAM macros. "
        "A flop takes the class of the nearest gate on its clock path. RTL gates are the ICG instances "
        f"named ``{options.rtl_gates}``, and every other ICG counts as inferred.",
    ]
    physical = summed(["physical"])[0]
    if physical:
        notes += ["", f"The {physical} fill, tap and decap cells are physical only and draw no power."]
    if trace.stray:
        notes += ["", f"{len(trace.stray)} loads of clock nets are not clock pins (a clock used as data), "
                  "and the trace ends there."]
    if trace.untraced:
        notes += ["", f"{len(trace.untraced)} clock pins cannot be traced to a clock port "
                  f"({options.allow_untraced} allowed):", ""]
        notes += [f"* ``{name}`` ({netlist.cells[name][0]})" for name in trace.untraced]
    unpowered = sorted(name for name in netlist.cells if name not in power)
    if unpowered:
        notes += ["", f"{len(unpowered)} netlist instances have no row in the power run and are left out "
                  f"({', '.join(f'``{name}``' for name in unpowered[:5])}{', ...' if len(unpowered) > 5 else ''})."]
    if revision:
        notes += ["", f"The revision {os.path.basename(options.gated_in)} has {revision['gates']} inferred gates "
                  f"with {revision['flops']} flops behind them. Of those flops, {revision['split']} are clocked "
                  f"every cycle here and are split out, {revision['behind']} already sit behind a gate here, and "
                  f"{revision['absent']} have no flop of that name here."]

    title = options.title
    rst = [title, "=" * len(title), ""] + notes + ["", "By class", "--------", ""] + class_table
    rst += ["", "The sign-off adds an estimate for every SRAM macro on its own, so the macro rows of the power "
            "run hold only the power of the views. They are kept out of the cell total.", ""] + macro_table
    rst += ["", "By unit", "-------", "",
            "A unit is the first part of a hierarchical instance name, and top-level instances form the unit "
            "top. Synthesis names most combinational cells without their hierarchy, and the layout adds "
            "repeaters at the top level, so most logic counts under top. The clock network is not split by "
            "unit, and the SRAM macros are left out. Gates include RTL and inferred gates, and logic includes "
            "the fill, tap and decap cells.", ""] + unit_table
    rst += ["", "Clock network", "-------------", "",
            "Buffers and inverters on the clock nets, by what they drive before the next gate. "
            + ", ".join(f"{ports[port]} are on {port}" for port in options.clock) + ".", ""] + clock_table

    tsv = ["class\tunit\tcount\t" + "\t".join(COLUMNS[2:])]
    order = {key: index for index, key in enumerate(cell_keys + ["sram_macro"])}
    for key, unit in sorted(sums, key=lambda pair: (order[pair[0]], pair[1])):
        count, *values = sums[(key, unit)]
        tsv.append(f"{key}\t{unit}\t{count}\t" + "\t".join(repr(value) for value in values))

    summary = class_table + [""] + macro_table + [""] + clock_table
    if revision:
        summary += [""] + notes[-1:]
    if trace.untraced:
        summary += ["", f"{len(trace.untraced)} untraced clock pins, {options.allow_untraced} allowed"]
    if unpowered:
        summary += ["", f"{len(unpowered)} netlist instances have no power row"]
    return rst, tsv, summary


def build(options):
    netlist = Netlist(options.netlist)
    trace = Trace(netlist, options.clock, options.rtl_gates)
    power = read_power(options.instances)

    # MATCH
    # Fill, tap and decap cells are physical only, so the netlist lacks them.
    problems = []
    lacking = sorted(name for name, (cell, _) in power.items()
                     if name not in netlist.cells and not cell.startswith(PHYSICAL))
    if lacking:
        problems.append(f"{len(lacking)} instances of {options.instances} are not in {options.netlist}:")
        problems += listing([f"  {name}" for name in lacking])
    differing = sorted(name for name, (cell, _) in power.items()
                       if name in netlist.cells and netlist.cells[name][0] != cell)
    if differing:
        problems.append(f"{len(differing)} instances have another cell in the power run than in the netlist:")
        problems += listing([f"  {name} ({power[name][0]}, {netlist.cells[name][0]} in the netlist)"
                             for name in differing])
    if len(trace.untraced) > options.allow_untraced:
        problems.append(f"{len(trace.untraced)} clock pins cannot be traced to {', '.join(options.clock)}, "
                        f"{options.allow_untraced} allowed:")
        problems += listing([f"  {name} ({netlist.cells[name][0]})" for name in trace.untraced])
    if problems:
        raise Failure("\n".join(problems))

    # REVISION
    revision = None
    if options.gated_in:
        other = Netlist(options.gated_in)
        other_trace = Trace(other, options.clock, options.rtl_gates)
        gated = {name for name, kind in other_trace.kinds.items()
                 if kind == "flop" and other_trace.behind_inferred(name)}
        gates = sum(1 for name, kind in other_trace.kinds.items() if kind == "gate" and name not in other_trace.rtl)
        here = [trace.flop_class(name) if trace.kinds.get(name) == "flop" else "absent" for name in gated]
        revision = {"gates": gates, "flops": len(gated), "gated": gated, "split": here.count("flop_every_cycle"),
                    "behind": here.count("flop_rtl_gated") + here.count("flop_inferred_gated"),
                    "absent": here.count("absent")}

    sums = classify(netlist, trace, power, revision)
    return report(options, netlist, trace, power, revision, sums)


def main():
    parser = argparse.ArgumentParser(description="Power of a routed netlist by clocking class and by unit.")
    parser.add_argument("--netlist", required=True, help="flat Verilog of the routed block")
    parser.add_argument("--instances", required=True, help="power of every instance (instances.tsv)")
    parser.add_argument("--clock", action="append", required=True, help="clock input port, once per clock")
    parser.add_argument("--gated-in", help="netlist of a revision, whose flops behind inferred gates are split out")
    parser.add_argument("--rtl-gates", default="*.u_cell",
                        help="instance names of the RTL's own gates, the cell inside the clock_gate wrapper")
    parser.add_argument("--allow-untraced", type=int, default=0, metavar="N",
                        help="clock pins of flops, latches, gates or macros that may stay untraced")
    parser.add_argument("--title", default="Power by clocking class and unit")
    parser.add_argument("--out", help="report (RST)")
    parser.add_argument("--tsv", help="power by class and unit (TSV)")
    options = parser.parse_args()
    began = time.monotonic()

    try:
        rst, tsv, summary = build(options)
    except Failure as error:
        print(f"FAIL  {error}")
        return 1
    except RecursionError:
        print("FAIL  netlist nesting too deep to read")
        return 1

    if options.out:
        with open(options.out, "w") as handle:
            handle.write("\n".join(rst) + "\n")
    if options.tsv:
        with open(options.tsv, "w") as handle:
            handle.write("\n".join(tsv) + "\n")
    print("\n".join(summary))
    print(f"read, traced and summed in {time.monotonic() - began:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
