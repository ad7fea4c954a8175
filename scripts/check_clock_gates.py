#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict, deque

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}  # outputs of the kit's cells
CONSTANTS = {"0": "1'b0", "1": "1'b1", "x": "1'bx", "z": "1'bz"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
            "assign", "parameter", "localparam", "defparam", "specify", "always", "initial", "generate"}

# Each match skips blanks and comments, then takes one token.
TOKEN = re.compile(r"""
    (?:\s++|//[^\n]*+|/\*.*?\*/)*+
    ( \\\S+
    | \d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+ | \d+
    | [A-Za-z_][A-Za-z0-9_$]*
    | `[A-Za-z_]\w*[^\n]*
    | [()\[\]{},;.=:] )
""", re.S | re.X)
TRAILER = re.compile(r"(?:\s++|//[^\n]*+|/\*.*?\*/)*+\Z", re.S)


class ParseError(Exception):
    pass


def patterns(text):
    return [word for word in re.split(r"[\s,]+", text) if word]


def matches(master, globs):
    return any(fnmatch.fnmatchcase(master, glob) for glob in globs)


def constant_bits(text):
    # Bits of a literal, most significant first, sized the Verilog way.
    text = text.replace(" ", "").replace("_", "").lower()
    if "'" not in text:
        return [CONSTANTS[bit] for bit in format(int(text), "032b")]
    size, value = text.split("'", 1)
    value = value.lstrip("s")
    base, digits = value[0], value[1:].replace("?", "z")
    if base == "d":
        if digits in ("x", "z"):
            bits = [digits]
        else:
            bits = list(format(int(digits), "b"))
    else:
        width = {"b": 1, "o": 3, "h": 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz":
                bits += [digit] * width
            else:
                bits += list(format(int(digit, 16 if base == "h" else 8 if base == "o" else 2), f"0{width}b"))
    size = int(size) if size else 32
    fill = bits[0] if bits[0] in "xz" else "0"
    bits = ([fill] * size + bits)[-size:]
    return [CONSTANTS[bit] for bit in bits]


def is_constant(net):
    return net in CONSTANTS.values()


# PARSER

class Module:
    def __init__(self, name):
        self.name = name
        self.header = []
        self.ports = {}       # name -> (direction, range or None)
        self.ranges = {}      # name -> (msb, lsb) of every bus
        self.assigns = []     # (left refs, right refs, position)
        self.supplies = []    # (net name, constant)
        self.cells = {}       # instance -> (master, {pin: refs}, position)


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.words = []
        self.starts = []
        position = 0
        for match in TOKEN.finditer(text):
            if match.start() != position:
                break
            self.words.append(match[1])
            self.starts.append(match.start(1))
            position = match.end()
        if not TRAILER.match(text, position):
            shown = text[position:].strip().split("\n", 1)[0][:40] if position < len(text) else ""
            raise ParseError(f"{self.where(position)}: cannot read '{shown}'")
        self.words.append("")
        self.starts.append(len(text))
        self.last = len(self.words) - 1
        self.index = 0

    def where(self, position):
        return f"{self.path}:{self.text.count(chr(10), 0, position) + 1}"

    def peek(self, ahead=0):
        return self.words[min(self.index + ahead, self.last)]

    def take(self, expected=None):
        word = self.words[self.index]
        if self.index == self.last:
            raise ParseError(f"{self.where(len(self.text))}: the file ends inside a module")
        if expected is not None and word != expected:
            self.fail(f"expected '{expected}'")
        self.index += 1
        return word

    def fail(self, message):
        word = self.words[self.index] or "end of file"
        raise ParseError(f"{self.where(self.starts[self.index])}: {message}, found '{word[:40]}'")

    def identifier(self):
        word = self.take()
        if word[0] == "\\":
            return word[1:]
        if word[0].isalpha() or word[0] == "_":
            return word
        self.index -= 1
        self.fail("expected a name")

    def integer(self):
        word = self.take()
        if not word.isdigit():
            self.index -= 1
            self.fail("expected a number")
        return int(word)

    def range(self):
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = []
        while self.index < self.last:
            word = self.peek()
            if re.match(r"`(timescale|default_nettype)\b", word):
                self.index += 1
            elif word == "module":
                found.append(self.module())
            else:
                self.fail("expected a module")
        return found

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    self.fail("port declarations in the module header are not supported")
                module.header.append(self.identifier())
                if self.peek() != ")":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            word = self.peek()
            position = self.starts[self.index]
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
                    module.assigns.append((left, self.expression(), position))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif word in KEYWORDS or self.index == self.last:
                self.fail("expected a declaration, an assign or an instance")
            else:
                self.instance(module, position)

        missing = [port for port in module.header if port not in module.ports]
        if missing:
            raise ParseError(f"{self.path}: port {missing[0]} of module {module.name} has no direction")
        return module

    def declaration(self, module, keyword):
        bus = self.range() if self.peek() == "[" else None
        while True:
            name = self.identifier()
            if bus:
                module.ranges[name] = bus
            if keyword in ("input", "output", "inout"):
                module.ports[name] = (keyword, bus)
            elif keyword.startswith("supply"):
                module.supplies.append((name, CONSTANTS[keyword[-1]]))
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module, position):
        master = self.identifier()
        name = self.identifier()
        if self.peek() != "(":
            self.fail(f"expected the connections of {name}")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"connections of {name} must be by pin name")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.cells:
            raise ParseError(f"{self.where(position)}: instance {name} appears twice")
        module.cells[name] = (master, pins, position)

    def expression(self):
        # A flat list of references, each (name, msb, lsb) or (None, literal).
        word = self.peek()
        if word == "{":
            self.take("{")
            refs = []
            while True:
                if self.peek()[:1].isdigit() and self.peek(1) == "{":
                    self.fail("replication is not supported")
                refs += self.expression()
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return refs
        if word[:1].isdigit() or word[:1] == "'":
            self.take()
            return [(None, word)]
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            msb = self.integer()
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = self.integer()
            self.take("]")
            return [(name, msb, lsb)]
        return [(name, None, None)]


# CONNECTIVITY

class Netlist:
    def __init__(self, path):
        try:
            with open(path, encoding="utf-8", errors="strict") as handle:
                text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise ParseError(f"{path}: {error}")
        parser = Parser(text, path)
        modules = parser.modules()
        if not modules:
            raise ParseError(f"{path}: no module")
        if len(modules) > 1:
            raise ParseError(f"{path}: {len(modules)} modules, a flat netlist holds exactly one")
        self.module = module = modules[0]
        self.where = parser.where
        self.parent = {}

        for name, value in module.supplies:
            self.join(name, value)
        for left, right, position in module.assigns:
            left_bits = self.bits(left, position)
            right_bits = self.bits(right, position)
            if any(is_constant(bit) for bit in left_bits):
                raise ParseError(f"{self.where(position)}: assign to a constant")
            if len(left_bits) != len(right_bits):
                if not all(is_constant(bit) for bit in right_bits):
                    raise ParseError(f"{self.where(position)}: assign of {len(right_bits)} bits to {len(left_bits)}")
                right_bits = (["1'b0"] * len(left_bits) + right_bits)[-len(left_bits):]
            for target, source in zip(left_bits, right_bits):
                self.join(target, source)

        self.cells = {}
        self.pins_on = defaultdict(list)
        for name, (master, pins, position) in module.cells.items():
            connected = {}
            for pin, refs in pins.items():
                if len(refs) == 1 and refs[0][1] is None and refs[0][0] not in module.ranges:
                    nets = [self.find(refs[0][0]) if refs[0][0] in self.parent else refs[0][0]]
                else:
                    nets = [self.find(bit) for bit in self.bits(refs, position)]
                connected[pin] = nets
                for net in nets:
                    self.pins_on[net].append((name, pin))
            self.cells[name] = (master, connected)

        self.port_of = {}
        for port, (direction, bus) in module.ports.items():
            for bit in self.expand(port, bus):
                self.port_of.setdefault(self.find(bit), []).append((bit, direction))

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if is_constant(first) and is_constant(second):
            raise ParseError(f"{self.module.name}: constants {first} and {second} joined by an assign")
        # Keep a constant as the root, so a net tied by an assign reads as that constant.
        if is_constant(first):
            first, second = second, first
        self.parent[first] = second

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    @staticmethod
    def expand(name, bus):
        if bus is None:
            return [name]
        msb, lsb = bus
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def bits(self, refs, position):
        bits = []
        for ref in refs:
            if ref[0] is None:
                try:
                    bits += constant_bits(ref[1])
                except ValueError:
                    raise ParseError(f"{self.where(position)}: cannot read the literal {ref[1]}")
                continue
            name, msb, lsb = ref
            bus = self.module.ranges.get(name)
            if msb is None:
                bits += self.expand(name, bus)
                continue
            if bus is None:
                raise ParseError(f"{self.where(position)}: {name}[{msb}] selects from a net that is not a bus")
            low, high = sorted(bus)
            if not (low <= msb <= high and low <= lsb <= high):
                selected = f"{msb}" if msb == lsb else f"{msb}:{lsb}"
                raise ParseError(f"{self.where(position)}: {name}[{selected}] is outside [{bus[0]}:{bus[1]}]")
            bits += self.expand(name, (msb, lsb))
        return bits

    def single(self, instance, pin):
        # A wide literal on a one-bit pin is cut to its least significant bit.
        nets = self.cells[instance][1].get(pin)
        if not nets:
            return None
        if len(nets) == 1 or all(is_constant(net) for net in nets):
            return nets[-1]
        return nets


# CHECKS

def trace_enable_tree(netlist, start, options, faults):
    # Inverters count too, and each net keeps the parity of those before it:
    # repair may put a pair of them on the tree, which keeps the polarity.
    depth = {start: 0}
    inverted = {start: False}
    buffers = 0
    queue = deque([start])
    while queue:
        net = queue.popleft()
        for instance, pin in netlist.pins_on[net]:
            master = netlist.cells[instance][0]
            inverter = matches(master, options.inverter_cells)
            if pin != "A" or not (inverter or matches(master, options.buffer_cells)):
                continue
            output = netlist.single(instance, "Y")
            if output is None:
                continue
            if isinstance(output, list):
                faults.append(f"scan enable buffer {instance} drives {len(output)} bits")
                continue
            if output in depth:
                faults.append(f"scan enable buffer {instance} drives {output}, already on the tree")
                continue
            if is_constant(output):
                faults.append(f"scan enable buffer {instance} drives the constant {output}")
                continue
            depth[output] = depth[net] + 1
            inverted[output] = inverted[net] != inverter
            buffers += 1
            queue.append(output)

    # A second driver on a tree net would fight the buffer.
    for net in depth:
        drivers = [f"{instance}/{pin}" for instance, pin in netlist.pins_on[net]
                   if pin in OUTPUT_PINS or matches(netlist.cells[instance][0], options.tie_cells)]
        drivers += [f"port {bit}" for bit, direction in netlist.port_of.get(net, []) if direction != "output"]
        if len(drivers) > 1:
            faults.append(f"scan enable net {net} has more than one driver ({', '.join(drivers)})")
    return {net: depth[net] for net in depth if not inverted[net]}, \
        {net for net in depth if inverted[net]}, buffers


def describe(netlist, net, options):
    ties = [instance for instance, pin in netlist.pins_on[net]
            if matches(netlist.cells[instance][0], options.tie_cells)]
    if ties:
        return f"tied to tie cell {ties[0]} ({netlist.cells[ties[0]][0]})"
    if net in netlist.port_of:
        bit, direction = netlist.port_of[net][0]
        return f"on {direction} port {bit}, outside the {options.scan_enable} tree"
    drivers = [(instance, pin) for instance, pin in netlist.pins_on[net] if pin in OUTPUT_PINS]
    if not drivers:
        return f"on net {net}, which has no driver"
    instance, pin = drivers[0]
    return f"on net {net} driven by {instance}/{pin} ({netlist.cells[instance][0]}), outside the {options.scan_enable} tree"


def check_gate(netlist, gate, tree, options, inverted=()):
    se = netlist.single(gate, "SE")
    if se is None:
        return "SE unconnected"
    if isinstance(se, list):
        return f"SE connects {len(se)} bits"
    if is_constant(se):
        return f"SE tied to {se}"
    if se in tree:
        return None
    if se in inverted:
        return f"SE on net {se}, the {options.scan_enable} tree inverted"
    return "SE " + describe(netlist, se, options)


def bank_size(netlist, gate, options):
    start = netlist.single(gate, "GCLK")
    if start is None or isinstance(start, list) or is_constant(start):
        return []
    seen = {start}
    queue = deque([start])
    flops = []
    while queue:
        net = queue.popleft()
        for instance, pin in netlist.pins_on[net]:
            master = netlist.cells[instance][0]
            if pin == "CLK" and matches(master, options.flop_cells):
                flops.append(instance)
            elif pin == "A" and matches(master, options.buffer_cells + options.inverter_cells):
                output = netlist.single(instance, "Y")
                if isinstance(output, str) and not is_constant(output) and output not in seen:
                    seen.add(output)
                    queue.append(output)
    return flops


def enable_port(netlist, name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    base, index = (match.group(1), int(match.group(2))) if match else (name, None)
    declared = netlist.module.ports.get(base)
    if declared is None or declared[0] != "input":
        return None
    bus = declared[1]
    if (bus is None) != (index is None):
        return None
    if bus is not None and not min(bus) <= index <= max(bus):
        return None
    return netlist.find(name)


def main():
    parser = argparse.ArgumentParser(description="Checks that every clock gate's test enable hangs on the scan enable tree.")
    parser.add_argument("netlist")
    parser.add_argument("--scan-enable", default="scan_en", help="input port at the root of the tree")
    parser.add_argument("--gate-cells", default="ICG*")
    parser.add_argument("--buffer-cells", default="BUF*")
    parser.add_argument("--inverter-cells", default="INV*", help="inverters, A to Y, in a gated clock or in pairs on the enable tree")
    parser.add_argument("--flop-cells", default="DFF* SDF*")
    parser.add_argument("--tie-cells", default="TIE*")
    parser.add_argument("--min-gates", type=int, default=1)
    parser.add_argument("--banks", help="TSV of the flops behind every gate")
    options = parser.parse_args()
    for option in ("gate_cells", "buffer_cells", "inverter_cells", "flop_cells", "tie_cells"):
        setattr(options, option, patterns(getattr(options, option)))

    try:
        netlist = Netlist(options.netlist)
    except ParseError as error:
        print(f"FAIL  {error}")
        return 1
    except RecursionError:
        print(f"FAIL  {options.netlist}: nesting too deep to read")
        return 1

    faults = []
    gates = sorted(name for name, (master, _) in netlist.cells.items() if matches(master, options.gate_cells))
    if len(gates) < options.min_gates:
        faults.append(f"{len(gates)} clock gates ({' '.join(options.gate_cells)}) found, "
                      f"at least {options.min_gates} expected")

    start = enable_port(netlist, options.scan_enable)
    if start is None:
        faults.append(f"no input port {options.scan_enable} in module {netlist.module.name}")
        tree, inverted, buffers = {}, set(), 0
    elif is_constant(start):
        faults.append(f"port {options.scan_enable} is tied to {start}")
        tree, inverted, buffers = {}, set(), 0
    else:
        tree, inverted, buffers = trace_enable_tree(netlist, start, options, faults)

    if start is not None:
        for gate in gates:
            fault = check_gate(netlist, gate, tree, options, inverted)
            if fault:
                faults.append(f"{gate}: {fault}")

    if faults:
        for fault in faults:
            print(f"FAIL  {fault}")
        print(f"{len(faults)} fault{'s' if len(faults) > 1 else ''} in {options.netlist}")
        return 1

    # SUMMARY
    members = {gate: bank_size(netlist, gate, options) for gate in gates}
    banks = {gate: len(flops) for gate, flops in members.items()}
    levels = [tree[netlist.single(gate, "SE")] for gate in gates] or [0]
    print(f"PASS  {len(gates)} clock gates in {netlist.module.name}, every SE on the {options.scan_enable} tree")
    print(f"{options.scan_enable} tree: {buffers} buffers, depth {max(tree.values())}, "
          f"gate SE pins at depth {min(levels)} to {max(levels)}")
    print(f"{sum(banks.values())} flops behind the gates")
    print("flops behind a gate  gates")
    for size, count in sorted(Counter(banks.values()).items()):
        print(f"{size:>19}  {count:>5}")

    if options.banks:
        with open(options.banks, "w") as handle:
            handle.write("instance\tflops\tunit\n")
            for gate in gates:
                # An inferred gate sits at the top, so its unit is that of most of its flops.
                units = Counter(flop.split(".", 1)[0] for flop in members[gate] if "." in flop)
                unit = units.most_common(1)[0][0] if units else gate.split(".", 1)[0]
                handle.write(f"{gate}\t{banks[gate]}\t{unit}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
