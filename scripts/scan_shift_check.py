#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
INVERTING = re.compile(r"^(INV|CKINV)")
BUFFERING = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF)")
FLAVOURS = {"R": "_ASAP7_75t_R", "L": "_ASAP7_75t_L", "SL": "_ASAP7_75t_SL"}


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


class Netlist:
    """A flat structural netlist: its ports, cells and the pins on each net."""

    def __init__(self, path, top=None):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        modules = list(re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S))
        if not modules:
            raise ValueError(f"{path}: no module")
        chosen = modules[-1]
        if top:
            chosen = next((found for found in modules if plain(found.group(1)) == top), None)
            if chosen is None:
                raise ValueError(f"{path}: no module {top}")
        self.top = plain(chosen.group(1))
        self.ports = {}
        self.cells = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        alias = {}
        body = chosen.group(2)
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                self.declare_ports(keyword, words[1] if len(words) > 1 else "")
            elif keyword in ("wire", "reg", "supply0", "supply1"):
                continue
            elif keyword == "assign":
                left, right = words[1].split("=", 1)
                alias[plain(left)] = plain(right)
            elif statement.startswith("("):
                continue
            else:
                self.add_cell(statement)
        self.alias = alias
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.outputs = set()
        for port, (direction, bits) in self.ports.items():
            if direction == "output":
                self.outputs.update([port] if bits is None else
                                    [f"{port}[{bit}]" for bit in range(bits[1], bits[0] + 1)])
        for left, right in alias.items():
            if left in self.outputs:
                self.loads[self.resolve(right)].append(("", left))

    @staticmethod
    def statements(body):
        # Escaped names end at white space and may hold ';'.
        current = []
        index = 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                current.append(body[index:end] + " ")
                index = end
                continue
            if char == ";":
                yield "".join(current).strip()
                current = []
            else:
                current.append(char)
            index += 1

    def declare_ports(self, direction, text):
        text = text.strip()
        match = re.match(r"(?:wire\s+|reg\s+)?\[(\d+):(\d+)\]\s*(.*)", text, re.S)
        if match:
            high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
            bits = list(range(min(high, low), max(high, low) + 1))
        else:
            names, bits = re.sub(r"^(wire|reg)\s+", "", text), None
        for name in names.split(","):
            name = plain(name)
            if not name:
                continue
            if bits is None:
                self.ports[name] = (direction, None)
            else:
                self.ports[name] = (direction, (max(bits), min(bits)))

    def add_cell(self, statement):
        match = re.match(r"(\\\S+|\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"cannot read the statement: {statement[:120]}")
        master, name, connections = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", connections, re.S):
            if net.strip():
                pins[pin] = plain(net)
        self.cells[name] = (plain(master), pins)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen and net not in self.ports:
            seen.add(net)
            net = self.alias[net]
        return net


def read_chains(path):
    """Each chain's flops and lockup latches, in the order of the record."""
    chains = defaultdict(list)
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            if not line.strip():
                continue
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            chains[int(row["chain"])].append((plain(row["instance"]), row["kind"]))
    return dict(chains)


def trace(netlist, net, inversions=0, depth=0):
    """Scan inputs reached from a net through buffers and inverters."""
    found = []
    for cell, pin in netlist.loads.get(net, []):
        if cell == "":
            found.append((("port", pin), inversions))
            continue
        master, pins = netlist.cells[cell]
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append(((cell, "SI"), inversions))
        elif master.startswith("DLL") and pin == "D":
            found.append(((cell, "D"), inversions))
        elif BUFFERING.match(master) and pin == "A" and "Y" in pins and depth < 64:
            found.extend(trace(netlist, pins["Y"], inversions + bool(INVERTING.match(master)), depth + 1))
    if net in netlist.outputs:
        found.append((("port", net), inversions))
    return found


def check_structure(netlist, chains, args):
    """Follows every chain in the netlist; returns its flop count and inversion."""
    faults = []
    expected = {}
    on_chains = set()
    for chain in sorted(chains):
        elements = chains[chain]
        scan_in = f"{args.scan_in}[{chain}]"
        scan_out = f"{args.scan_out}[{chain}]"
        net = netlist.resolve(scan_in)
        inversions = 0
        flops = 0
        broken = False
        for name, kind in elements + [("port", "out")]:
            reached = [found for found in trace(netlist, net)
                       if found[0][0] != "port" or found[0][1].startswith(args.scan_out + "[")]
            want = ("port", scan_out) if name == "port" else (name, "SI" if kind == "flop" else "D")
            targets = [target for target, _ in reached]
            if want not in targets or len(reached) != 1:
                got = ", ".join(f"{target[0]}/{target[1]}" for target in targets) or "nothing"
                faults.append(f"chain {chain}: after {flops} flops the chain reaches {got}, "
                              f"not {want[0]}/{want[1]}")
                broken = True
                break
            inversions += reached[0][1]
            if name == "port":
                break
            if name not in netlist.cells:
                faults.append(f"chain {chain}: {name} is not in the netlist")
                broken = True
                break
            master, pins = netlist.cells[name]
            on_chains.add(name)
            if kind == "flop":
                flops += 1
                inversions += 1
                net = pins.get("QN")
            else:
                net = pins.get("Q")
            if net is None:
                faults.append(f"chain {chain}: {name} drives nothing")
                broken = True
                break
        if not broken:
            expected[chain] = (flops, inversions % 2)

    scan_flops = {name for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master)}
    off_chain = sorted(scan_flops - on_chains)
    # Unused spare flops stay off the chains, each with its clock on its
    # own island's TIELO.
    if args.spares:
        tied = []
        for name in off_chain:
            island = re.match(r"spare_(\d+)_", name)
            tie = netlist.cells.get(f"spare_{island.group(1)}_tielo") if island else None
            if tie and tie[1].get("L") is not None and netlist.cells[name][1].get("CLK") == tie[1]["L"]:
                tied.append(name)
        off_chain = [name for name in off_chain if name not in tied]
        print(f"{len(tied)} spare flops off the chains, each with its clock on its island's TIELO")
    if off_chain:
        faults.append(f"{len(off_chain)} scan flops are on no chain, such as {off_chain[0]}")
    plain_flops = sorted(name for name, (master, _) in netlist.cells.items()
                         if FLOP.match(master) and not SCAN_FLOP.match(master))
    if len(chains) != args.chains:
        faults.append(f"{len(chains)} chains in the record, {args.chains} wanted")
    lengths = [sum(kind == "flop" for _, kind in elements) for elements in chains.values()]
    if lengths and max(lengths) > min(lengths) * (1 + args.balance / 100.0):
        faults.append(f"chains of {min(lengths)} to {max(lengths)} flops differ by more than {args.balance}%")
    return expected, faults, lengths, plain_flops


def cell_models(kit, work):
    """Run-time copies of the kit's cell models, one for each threshold flavour."""
    sources = sorted(os.path.join(kit, name) for name in os.listdir(kit)
                     if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    if not sources:
        raise FileNotFoundError(f"no cell models in {kit}")
    files = []
    for flavour, suffix in FLAVOURS.items():
        path = os.path.join(work, f"cells_{flavour}.v")
        with open(path, "w") as out:
            for source in sources:
                with open(source) as handle:
                    out.write(handle.read().replace(FLAVOURS["R"], suffix))
                out.write("\n")
        files.append(path)
    stubs = os.path.join(work, "physical_cells.v")
    with open(stubs, "w") as out:
        for flavour, suffix in FLAVOURS.items():
            for cell in ("TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2",
                         "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10"):
                out.write(f"module {cell}{suffix};\nendmodule\n")
    files.append(stubs)
    return files


def write_bench(netlist, args, cycles, work):
    clocks = set(args.clock)
    holds = dict(hold.split("=", 1) for hold in args.hold)
    connections = []
    for port, (direction, bits) in sorted(netlist.ports.items()):
        width = 1 if bits is None else bits[0] - bits[1] + 1
        if port in clocks:
            connections.append(f"    .{port}(clock)")
        elif port == args.scan_in:
            connections.append(f"    .{port}(scan_in)")
        elif port == args.scan_out:
            connections.append(f"    .{port}(scan_out)")
        elif direction == "input":
            value = holds.get(port, "0")
            connections.append(f"    .{port}({{{width}{{1'b{value}}}}})")
        else:
            connections.append(f"    .{port}()")
    width = args.chains
    port_list = ",\n".join(connections)
    bench = f"""`timescale 1ns/1ps
module scan_shift_bench;
  logic clock = 1'b0;
  logic [{width - 1}:0] scan_in;
  wire  [{width - 1}:0] scan_out;
  logic [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer samples;

  {netlist.top} dut (
{port_list}
  );

  initial begin
    $readmemb("patterns.mem", pattern);
    samples = $fopen("samples.txt", "w");
    scan_in = pattern[0];
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #5 clock = 1'b1;
      #1 $fdisplay(samples, "%b", scan_out);
      #4 clock = 1'b0;
      if (cycle + 1 < {cycles}) scan_in = pattern[cycle + 1];
    end
    $fclose(samples);
    $finish;
  end
endmodule
"""
    path = os.path.join(work, "scan_shift_bench.sv")
    with open(path, "w") as handle:
        handle.write(bench)
    return path


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--chains-record", required=True, help="the stitching's record of the chains")
    parser.add_argument("--simulator", required=True, help="command that simulates a file list with a top")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--work", required=True)
    parser.add_argument("--top")
    parser.add_argument("--clock", action="append", default=[], help="clock port, driven in phase with the others")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during the shift")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--chains", type=int, default=12)
    parser.add_argument("--balance", type=float, default=10.0, help="largest spread of chain lengths, percent")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spares", action="store_true", help="accept spare flops clocked by their island's tie")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    netlist = Netlist(args.netlist, args.top)
    chains = read_chains(args.chains_record)
    expected, faults, lengths, plain_flops = check_structure(netlist, chains, args)
    print(f"netlist {args.netlist}: {len(netlist.cells)} cells, {len(chains)} chains of "
          f"{min(lengths, default=0)} to {max(lengths, default=0)} flops, {len(plain_flops)} flops off the chains")
    for fault in faults:
        print(f"FAIL  {fault}")

    # SIMULATION
    # Every chain shifts at once. A bit that enters a chain of L flops leaves
    # it L clocks later, inverted once for every scan flop and inverter on
    # the way.
    longest = max((length for length, _ in expected.values()), default=max(lengths, default=0))
    cycles = longest + 128
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(args.chains)] for _ in range(cycles)]
    with open(os.path.join(args.work, "patterns.mem"), "w") as handle:
        for row in pattern:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    files = [os.path.abspath(path) for path in cell_models(args.cells, args.work)] + [os.path.abspath(model) for model in args.model]
    files += [os.path.abspath(args.netlist), os.path.abspath(write_bench(netlist, args, cycles, args.work))]
    with open(os.path.join(args.work, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    samples_path = os.path.join(args.work, "samples.txt")
    if os.path.exists(samples_path):
        os.remove(samples_path)
    command = shlex.split(args.simulator)
    if os.path.exists(command[0]):
        command[0] = os.path.abspath(command[0])
    command += [os.path.abspath(os.path.join(args.work, "files.f")), "scan_shift_bench"]
    with open(os.path.join(args.work, "simulation.log"), "w") as log:
        run = subprocess.run(command, cwd=args.work, stdout=log, stderr=subprocess.STDOUT)
    if run.returncode != 0 or not os.path.exists(samples_path):
        print(f"FAIL  the simulation did not run to its end (exit {run.returncode}), "
              f"see {os.path.join(args.work, 'simulation.log')}")
        return 1
    with open(samples_path) as handle:
        samples = [line.strip()[::-1] for line in handle if line.strip()]
    if len(samples) != cycles:
        print(f"FAIL  {len(samples)} samples of {cycles}")
        return 1

    for chain in range(args.chains):
        if chain not in expected:
            if chain not in chains:
                faults.append(f"chain {chain}: not in the record")
            continue
        length, inverted = expected[chain]
        wrong = []
        for cycle in range(length - 1, cycles):
            want = pattern[cycle - length + 1][chain] ^ inverted
            got = samples[cycle][chain]
            if got != str(want):
                wrong.append((cycle, want, got))
        if wrong:
            cycle, want, got = wrong[0]
            faults.append(f"chain {chain}: {len(wrong)} of {cycles - length + 1} bits wrong after "
                          f"{length} clocks, first at clock {cycle + 1} ({got} for {want})")
            print(f"FAIL  {faults[-1]}")
        else:
            print(f"PASS  chain {chain}: {length} flops, {cycles - length + 1} bits out as shifted in"
                  f"{', inverted' if inverted else ''}")
    if faults:
        print(f"scan shift check failed: {len(faults)} faults")
        return 1
    print("scan shift check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
