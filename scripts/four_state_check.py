#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import shlex
import subprocess
import sys

QUIET = "'0"
CONTROL_OUTPUTS = ["*_valid", "*_ready", "reg_ack", "axi_*valid", "axi_*ready", "axi_wlast", "axi_bready"]


def strip_comments(text):
    text = re.sub(r"//[^\n]*", "", text)
    return re.sub(r"/\*.*?\*/", "", text, flags=re.S)


def balanced(text, start):
    """Index just past the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced parentheses")


def top_ports(files, top):
    """Direction, packed range and name of each port of an ANSI module header."""
    for path in files:
        with open(path) as handle:
            text = strip_comments(handle.read())
        found = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
        if not found:
            continue
        position = found.end()
        parameters = re.match(r"\s*#\s*\(", text[position:])
        if parameters:
            position = balanced(text, position + parameters.end() - 1)
        opening = re.match(r"\s*\(", text[position:])
        if not opening:
            raise ValueError(f"{path}: module {top} has no port list")
        start = position + opening.end() - 1
        body = text[start + 1:balanced(text, start) - 1]
        ports = []
        direction = None
        for entry in body.split(","):
            match = re.match(r"\s*(input|output|inout)?\s*(?:wire|logic|reg|var)?\s*(?:signed|unsigned)?\s*"
                             r"((?:\[[^\]]+\]\s*)*)([A-Za-z_]\w*)\s*$", entry)
            if not match:
                raise ValueError(f"{path}: unread port declaration '{entry.strip()}' of {top}")
            direction = match.group(1) or direction
            if direction is None:
                raise ValueError(f"{path}: port {match.group(3)} of {top} has no direction")
            packed = match.group(2).strip()
            if re.search(r"[A-Za-z_]", packed):
                raise ValueError(f"{path}: port {match.group(3)} of {top} has a range that names a parameter")
            ports.append((direction, packed, match.group(3)))
        return ports
    raise ValueError(f"no module {top} in the design's files")


def declaration(kind, packed, name):
    return " ".join(part for part in (kind, packed, name) if part)


def number(value):
    return f"{value:.6g}"


def write_bench(path, top, ports, clocks, resets, holds, controls, start_ns, end_ns):
    lines = ["`timescale 1ns/1ps", "module four_state_bench;", ""]

    lines.append("  // CLOCKS")
    for name, period in clocks.items():
        lines.append(f"  logic {name} = 1'b0;")
        lines.append(f"  always #({number(period / 2)}) {name} = ~{name};")
    lines.append("")

    # Each reset is asserted at time 0, which is an edge from X, and released
    # on a falling edge of its clock after its minimum length.
    lines.append("  // RESETS")
    for name, (active, release_ns) in resets.items():
        lines.append(f"  logic {name};")
        lines.append(f"  initial begin")
        lines.append(f"    {name} = 1'b{active};")
        lines.append(f"    #({number(release_ns)}) {name} = 1'b{1 - active};")
        lines.append(f"  end")
    lines.append("")

    lines.append("  // QUIET INPUTS")
    for direction, packed, name in ports:
        if direction == "input" and name not in clocks and name not in resets:
            lines.append(f"  {declaration('logic', packed, name)} = {holds.get(name, QUIET)};")
    lines.append("")

    lines.append("  // OUTPUTS")
    for direction, packed, name in ports:
        if direction != "input":
            lines.append(f"  {declaration('wire', packed, name)};")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines.append(f"  {top} dut (\n{connections}\n  );")
    lines.append("")

    lines.append("  // CHECK")
    lines.append("  int samples = 0;")
    lines.append(f"  bit reported [{len(controls)}];")
    lines.append("")
    lines.append("  task automatic sample;")
    lines.append("    samples++;")
    for index, name in enumerate(controls):
        lines.append(f"    if (!reported[{index}] && $isunknown({name})) begin")
        lines.append(f"      reported[{index}] = 1'b1;")
        lines.append(f"      $display(\"UNKNOWN {name} %b at %0.3f ns\", {name}, $realtime);")
        lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    for name in clocks:
        lines.append(f"  always @(negedge {name}) begin")
        lines.append(f"    if ($realtime >= {number(start_ns)}) sample();")
        lines.append("  end")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    #({number(end_ns)});")
    lines.append("    sample();")
    lines.append("    $display(\"FOUR_STATE END %0d samples\", samples);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Simulates the RTL in four states from X through its resets and "
                                                 "finds control outputs that are still unknown.")
    parser.add_argument("--design", required=True, help="the design's JSON: top, files, clocks and resets")
    parser.add_argument("--root", help="folder that the design's paths start from; default: the JSON's folder")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro or cell")
    parser.add_argument("--reset", action="append", default=[], metavar="PORT=CLOCK:CYCLES",
                        help="minimum length of a reset in cycles of its clock")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="an input held at another value than 0")
    parser.add_argument("--control", action="append", help="output pattern of the control outputs")
    parser.add_argument("--settle-cycles", type=int, default=20,
                        help="cycles of the slowest clock simulated after the last reset ends")
    parser.add_argument("--simulator", required=True, help="command that simulates a file list with a top")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    def fail(reason):
        print(f"FAIL  four-state: {reason}")
        return 1

    # DESIGN
    try:
        with open(args.design) as handle:
            design = json.load(handle)
        root = os.path.abspath(args.root) if args.root else os.path.dirname(os.path.abspath(args.design))
        files = [os.path.join(root, path) for path in design["files"]]
        top = design["top"]
        clocks = {clock["port"]: float(clock["period_ns"]) for clock in design["clocks"]}
        declared = [design["reset"]] + list(design.get("more_resets") or [])
        missing = [path for path in files if not os.path.exists(path)]
        if missing:
            raise ValueError(f"no file {missing[0]}")
        ports = top_ports(files, top)
    except (OSError, ValueError, KeyError, TypeError) as error:
        return fail(f"can't read the design: {error}")
    names = {name for _, _, name in ports}

    resets = {}
    lengths = {}
    for entry in args.reset:
        match = re.match(r"^(\w+)=(\w+):(\d+)$", entry)
        if not match:
            return fail(f"--reset {entry} is not PORT=CLOCK:CYCLES")
        lengths[match.group(1)] = (match.group(2), int(match.group(3)))
    for reset in declared:
        port = reset["port"]
        if port not in lengths:
            return fail(f"no minimum length given for the reset {port}")
        clock, cycles = lengths.pop(port)
        if clock not in clocks:
            return fail(f"the reset {port} counts cycles of {clock}, which is no clock of the design")
        active = 0 if reset["active"] == "low" else 1
        resets[port] = (active, cycles * clocks[clock])
    if lengths:
        return fail(f"{', '.join(lengths)} is no reset of the design")
    for port in list(clocks) + list(resets):
        if port not in names:
            return fail(f"{port} is no port of {top}")

    holds = {}
    for entry in args.hold:
        name, _, value = entry.partition("=")
        if name not in names or not value:
            return fail(f"--hold {entry} names no input of {top}")
        holds[name] = value

    outputs = [name for direction, _, name in ports if direction != "input"]
    patterns = args.control or CONTROL_OUTPUTS
    unmatched = [pattern for pattern in patterns if not fnmatch.filter(outputs, pattern)]
    if unmatched:
        return fail(f"no output of {top} matches {', '.join(unmatched)}")
    controls = [name for name in outputs if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]

    # BENCH
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    start_ns = max(release for _, release in resets.values())
    end_ns = start_ns + args.settle_cycles * max(clocks.values())
    bench = os.path.join(work, "four_state_bench.sv")
    write_bench(bench, top, ports, clocks, resets, holds, controls, start_ns, end_ns)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files + [os.path.abspath(model) for model in args.model] + [bench]) + "\n")

    # SIMULATION
    command = shlex.split(args.simulator)
    if os.path.exists(command[0]):
        command[0] = os.path.abspath(command[0])
    log_path = os.path.join(work, "simulation.log")
    with open(log_path, "w") as log:
        run = subprocess.run(command + [file_list, "four_state_bench"], cwd=work,
                             stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as handle:
        log = handle.read()
    end = re.search(r"^FOUR_STATE END (\d+) samples", log, re.M)
    if run.returncode != 0 or not end:
        return fail(f"the simulation did not run to its end (exit {run.returncode}), see {log_path}")
    unknown = re.findall(r"^UNKNOWN (\S+) (\S+) at (\S+) ns", log, re.M)

    window = f"{int(end.group(1)):,} samples from {start_ns:.1f} to {end_ns:.1f} ns"
    if unknown:
        for name, value, time in unknown:
            print(f"      {name} is {value} at {time} ns")
        return fail(f"{len(unknown)} of {len(controls)} control outputs unknown after reset "
                    f"({', '.join(name for name, _, _ in unknown[:6])}), {window}")
    print(f"PASS  four-state: all {len(controls)} control outputs known after reset, {window}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
