#!/usr/bin/env python3
import argparse
import csv
import sys
from collections import defaultdict


def pairs(values, convert):
    found = {}
    for value in values:
        name, _, number = value.partition("=")
        if not number:
            raise SystemExit(f"expected NAME=VALUE, got {value}")
        found[name] = convert(number)
    return found


def summary(times):
    return min(times), sum(times) / len(times), max(times)


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew of the clock trees, from their arrivals.")
    parser.add_argument("arrivals", help="the flow's table of clock arrivals")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--latency", action="append", default=[], help="MACRO=PS from clock pin to capture point")
    parser.add_argument("--latency-late-derate", type=float, default=1.10,
                        help="late derate of the macros' typical-only views, applied to their internal latency")
    parser.add_argument("--expect", action="append", default=[], help="MACRO=COUNT of macros on the clock")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--max-insertion", type=float, default=350.0)
    parser.add_argument("--max-skew", type=float, default=80.0)
    parser.add_argument("--port-spread", type=float, default=30.0)
    args = parser.parse_args()

    latency = pairs(args.latency, float)
    expected = pairs(args.expect, int)
    corners = args.corners.split(",")
    problems = []

    # ARRIVALS
    # A sink's arrival is the rising edge midway between its early and late
    # arrival. An SRAM captures its latency after the pin. The late arrival
    # carries the constraints' OCV derate, and an SRAM's latency then gets the
    # late derate of its typical-only view.
    arrivals = defaultdict(lambda: defaultdict(list))
    late_arrivals = defaultdict(lambda: defaultdict(list))
    ports = defaultdict(lambda: defaultdict(list))
    try:
        with open(args.arrivals) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                time = (float(row["early_ps"]) + float(row["late_ps"])) / 2.0
                late = float(row["late_ps"])
                kind = row["kind"]
                if kind in ("flop", "latch"):
                    kind = "flops"
                elif kind in latency:
                    time += latency[kind]
                    late += latency[kind] * args.latency_late_derate
                else:
                    problems.append(f"no capture latency for {kind} at {row['pin']}")
                    continue
                arrivals[(row["corner"], row["clock"])][kind].append(time)
                late_arrivals[(row["corner"], row["clock"])][kind].append(late)
                if row["port_register"] == "1":
                    ports[(row["corner"], row["clock"])]["port registers"].append(time)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL  cannot read {args.arrivals}: {error}")
        return 1

    clocks = sorted({clock for _, clock in arrivals})
    if args.clock not in clocks:
        problems.append(f"no arrivals of {args.clock}")
    lines = [
        "Insertion delay is the arrival of the rising clock edge at each sink, midway between its early and",
        "late arrival, and at an SRAM its internal latency later. The late column gives the latest late",
        "arrival with the 5% OCV derate, and with the SRAM latency derated by "
        f"{args.latency_late_derate:g}. Skew is the spread of the midway arrivals.",
        "",
    ]
    verdicts = []

    def verdict(passed, text):
        verdicts.append(f"{'PASS' if passed else 'FAIL'}  {text}")

    for clock in [args.clock] + [other for other in clocks if other != args.clock]:
        lines.append(f"{clock}")
        lines.append("=" * len(clock))
        lines.append("")
        lines.append(f"{'corner':8} {'sinks':30} {'count':>6} {'earliest':>9} {'mean':>8} {'latest':>8} {'spread':>8} "
                     f"{'late':>8}")
        for corner in corners:
            sets = arrivals.get((corner, clock))
            if not sets or not sets.get("flops"):
                problems.append(f"no flop arrivals of {clock} at the {corner} corner")
                continue
            capture = []
            capture_late = []
            for kind in ["flops"] + sorted(name for name in sets if name != "flops"):
                times = sets[kind]
                lates = late_arrivals[(corner, clock)][kind]
                capture.extend(times)
                capture_late.extend(lates)
                low, mean, high = summary(times)
                title = kind if kind == "flops" else f"{kind} capture points"
                lines.append(f"{corner:8} {title:30} {len(times):6d} {low:9.1f} {mean:8.1f} {high:8.1f} "
                             f"{high - low:8.1f} {max(lates):8.1f}")
            low, mean, high = summary(capture)
            latest_late = max(capture_late)
            lines.append(f"{corner:8} {'all capture points':30} {len(capture):6d} {low:9.1f} {mean:8.1f} {high:8.1f} "
                         f"{high - low:8.1f} {latest_late:8.1f}")
            registers = ports.get((corner, clock), {}).get("port registers", [])
            if registers:
                port_mean = sum(registers) / len(registers)
                spread = max(abs(time - port_mean) for time in registers)
                lines.append(f"{corner:8} {'port registers':30} {len(registers):6d} {min(registers):9.1f} "
                             f"{port_mean:8.1f} {max(registers):8.1f} {max(registers) - min(registers):8.1f}")
                verdict(spread <= args.port_spread, f"{clock} {corner}: port registers within {spread:.1f} ps "
                        f"of their mean, at most {args.port_spread:g}")
            if clock == args.clock:
                for kind, count in expected.items():
                    found = len(sets.get(kind, []))
                    if found != count:
                        problems.append(f"{found} {kind} on {clock} at the {corner} corner, {count} expected")
                verdict(high <= args.max_insertion, f"{clock} {corner}: insertion delay {high:.1f} ps to the latest "
                        f"capture point, at most {args.max_insertion:g}")
                verdict(latest_late <= args.max_insertion, f"{clock} {corner}: late insertion delay {latest_late:.1f} ps "
                        f"with OCV to the latest capture point, at most {args.max_insertion:g}")
                verdict(high - low <= args.max_skew, f"{clock} {corner}: skew {high - low:.1f} ps across flops and "
                        f"SRAM capture points, at most {args.max_skew:g}")
        lines.append("")

    for problem in problems:
        verdicts.append(f"FAIL  {problem}")
    text = "\n".join(lines + verdicts) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0 if all(line.startswith("PASS") for line in verdicts) and verdicts else 1


if __name__ == "__main__":
    sys.exit(main())
