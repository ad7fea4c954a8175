#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import json
import os
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from targets_layout import loads_by_driver, plain, read_def, read_lef  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CHECKS = ["outline", "slvt_share", "hold_buffers", "latency", "clocks", "scan"]

# TARGETS
ASPECT = 4.0
ASPECT_TOLERANCE = 0.01
START_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 0.5
OUTLINE_TOLERANCE_UM = 0.005
SLVT_MAX_PCT = 25.0
HOLD_MAX_PCT = 10.0
LATENCY_MAX_CYCLES = 15
INSERTION_MAX_PS = 350.0
SKEW_MAX_PS = 80.0

# The macros' capture points lie this far behind their clock pins (ps).
SRAM_LATENCY_PS = {"fakeram_256x128": 70.0, "fakeram_256x64": 40.0}
SRAM_COUNT = {"fakeram_256x128": 4, "fakeram_256x64": 10}

LATENCY_FIGURES = ["bench_max_unblock_latency_cycles", "bench_unblock_latency_cycles"]


class CannotRun(Exception):
    pass


def first_existing(paths):
    for path in paths:
        if path and os.path.exists(path):
            return path
    return None


def lefs(args):
    if not args.lef:
        raise CannotRun("no LEF given for the cell sizes")
    missing = [path for path in args.lef if not os.path.exists(path)]
    if missing:
        raise CannotRun(f"no LEF {missing[0]}")
    return read_lef(args.lef)


def load_def(path, cells, nets=False):
    try:
        layout = read_def(path, nets=nets)
    except (OSError, ValueError) as error:
        raise CannotRun(str(error))
    unknown = sorted({master for master in layout.components.values() if master not in cells})
    if unknown:
        raise CannotRun(f"{path}: no LEF for {', '.join(unknown[:3])}")
    if not layout.components:
        raise CannotRun(f"{path}: no components")
    return layout


def final_def(args, placed_too):
    """The routed DEF that sign-off reads, else the flow's last stage."""
    if args.def_file:
        if not os.path.exists(args.def_file):
            raise CannotRun(f"no DEF {args.def_file}")
        return args.def_file
    candidates = []
    if os.path.exists(args.signoff_config):
        with open(args.signoff_config, "rb") as handle:
            listed = tomllib.load(handle).get("files", {}).get("def")
        if listed:
            candidates.append(os.path.join(ROOT, listed))
    candidates += [os.path.join(args.layout_dir, f"{stage}.def") for stage in ("final", "route")]
    if placed_too:
        candidates += [os.path.join(args.layout_dir, f"{stage}.def") for stage in ("cts", "place")]
    found = first_existing(candidates)
    if not found:
        raise CannotRun(f"none of {', '.join(os.path.relpath(path, ROOT) for path in candidates)}")
    return found


def function_cells(layout, cells):
    return {name: master for name, master in layout.components.items()
            if not cells[master].macro and not cells[master].physical}


# OUTLINE
def starting_utilization(layout, cells):
    core_x0, core_y0, core_x1, core_y1 = layout.core()
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    used = sum(cells[master].area for master in layout.components.values() if not cells[master].physical)
    return 100.0 * used / core_area


def check_kept_outline(args, cells, path, layout):
    """A grade in the slot of a release: the same die and core, and its utilization beside the release's."""
    if not os.path.exists(args.kept_outline):
        raise CannotRun(f"no DEF of the kept outline {args.kept_outline}")
    kept = load_def(args.kept_outline, cells)
    sizes = []
    for design in (layout, kept):
        x0, y0, x1, y1 = design.die
        core_x0, core_y0, core_x1, core_y1 = design.core()
        sizes.append((x1 - x0, y1 - y0, core_x1 - core_x0, core_y1 - core_y0))
    passed = all(abs(mine - theirs) <= OUTLINE_TOLERANCE_UM for mine, theirs in zip(*sizes))
    die_width, die_height, core_width, core_height = sizes[0]
    text = (f"die {die_width:.2f} x {die_height:.2f} um, core {core_width:.3f} x {core_height:.3f} um, "
            f"{'equal to' if passed else 'unlike'} {os.path.relpath(args.kept_outline)}"
            f"{'' if passed else ' (die %.2f x %.2f um, core %.3f x %.3f um)' % sizes[1]}, "
            f"starting utilization {starting_utilization(layout, cells):.1f}%")
    if args.kept_floorplan:
        if not os.path.exists(args.kept_floorplan):
            raise CannotRun(f"no floorplan DEF of the kept outline {args.kept_floorplan}")
        text += f" against {starting_utilization(load_def(args.kept_floorplan, cells), cells):.1f}% there"
    return passed, f"{text}, {os.path.relpath(path)}", []


def check_outline(args):
    cells = lefs(args)
    path = args.floorplan_def or os.path.join(args.layout_dir, "floorplan.def")
    if not os.path.exists(path):
        raise CannotRun(f"no floorplan DEF {path}")
    layout = load_def(path, cells)
    if args.kept_outline:
        return check_kept_outline(args, cells, path, layout)
    x0, y0, x1, y1 = layout.die
    ratio = (x1 - x0) / (y1 - y0)
    core_x0, core_y0, core_x1, core_y1 = layout.core()
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    used = sum(cells[master].area for master in layout.components.values() if not cells[master].physical)
    utilization = 100.0 * used / core_area
    passed = (abs(ratio - ASPECT) <= ASPECT_TOLERANCE * ASPECT
              and abs(utilization - START_UTILIZATION) <= UTILIZATION_TOLERANCE)
    return passed, (f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, {ratio:.3f}:1 ({ASPECT:.0f}:1 within "
                    f"{100 * ASPECT_TOLERANCE:.0f}%), starting utilization {utilization:.1f}% "
                    f"({START_UTILIZATION:.0f}% within {UTILIZATION_TOLERANCE} points), {os.path.relpath(path)}"), []


# SLVT SHARE
def check_slvt(args):
    cells = lefs(args)
    path = final_def(args, placed_too=True)
    layout = load_def(path, cells)
    counted = function_cells(layout, cells)
    if not counted:
        raise CannotRun(f"{path}: no standard cells")
    slvt = sum(1 for master in counted.values() if master.endswith("_SL"))
    share = 100.0 * slvt / len(counted)
    return share <= SLVT_MAX_PCT, (f"{share:.1f}% SLVT ({slvt:,} of {len(counted):,} cells), at most "
                                   f"{SLVT_MAX_PCT:.0f}%, {os.path.relpath(path)}"), []


# HOLD BUFFERS
def check_hold(args):
    cells = lefs(args)
    path = final_def(args, placed_too=False)
    layout = load_def(path, cells, nets=True)
    if not layout.routed:
        raise CannotRun(f"{path} is not routed, so hold repair may still be to come")
    counted = function_cells(layout, cells)
    cell_area = sum(cells[master].area for master in counted.values())
    hold = {name for name in counted if fnmatch.fnmatchcase(plain(name), args.hold_pattern)}
    hold_area = sum(cells[counted[name]].area for name in hold)

    # Buffers on SRAM inputs: those that drive a macro pin, directly or through
    # more hold buffers.
    fanout = {}
    for (driver, _), targets in loads_by_driver(layout, cells).items():
        if driver in hold:
            fanout.setdefault(driver, []).extend(target for target, _ in targets)
    macros = {name for name, master in layout.components.items() if cells[master].macro}
    on_sram = set()
    changed = True
    while changed:
        changed = False
        for name in hold - on_sram:
            if any(target in macros or target in on_sram for target in fanout.get(name, [])):
                on_sram.add(name)
                changed = True
    sram_area = sum(cells[counted[name]].area for name in on_sram)

    share = 100.0 * hold_area / cell_area
    line = (f"{len(hold):,} hold buffers of {hold_area:.1f} um2, {share:.2f}% of {cell_area:,.1f} um2 "
            f"of standard cells, under {HOLD_MAX_PCT:.0f}%, {os.path.relpath(path)}")
    detail = (f"on SRAM inputs: {len(on_sram):,} buffers of {sram_area:.1f} um2, "
              f"{100.0 * sram_area / cell_area:.2f}% of the standard cells")
    return share < HOLD_MAX_PCT, line, [detail]


# LATENCY
def check_latency(args):
    reports = []
    for path in glob.glob(args.signoff_reports):
        try:
            with open(path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            raise CannotRun(f"{path}: {error}")
        if "bench" in report.get("checks", {}):
            reports.append((os.path.getmtime(path), path, report))
    if not reports:
        raise CannotRun(f"no sign-off report that ran the bench ({args.signoff_reports})")
    _, path, report = max(reports)
    figures = report.get("figures", {})
    name = next((figure for figure in LATENCY_FIGURES if figure in figures), None)
    if name is None:
        raise CannotRun(f"{path}: none of {', '.join(LATENCY_FIGURES)}")
    try:
        value = float(figures[name])
    except (TypeError, ValueError):
        raise CannotRun(f"{path}: {name} is {figures[name]!r}")
    runs = [item for item in report["checks"]["bench"].get("items", []) if "test=latency" in item.get("name", "")]
    states = ", ".join(f"{item['name']} {item.get('status')}" for item in runs)
    return value <= LATENCY_MAX_CYCLES, (f"{name} {value:g} cycles, at most {LATENCY_MAX_CYCLES}, "
                                         f"{os.path.relpath(path)}{f' ({states})' if states else ''}"), []


# CLOCKS
def clock_report(args):
    """The layout flow's clock report, run on the latest table of arrivals unless one is given."""
    if args.clock_report:
        if not os.path.exists(args.clock_report):
            raise CannotRun(f"no clock report {args.clock_report}")
        return args.clock_report
    arrivals = first_existing(os.path.join(args.layout_dir, "reports", f"{stage}.clock.tsv")
                              for stage in ("final", "route", "cts"))
    if not arrivals:
        raise CannotRun(f"no clock arrivals {os.path.join(args.layout_dir, 'reports', '*.clock.tsv')}")
    script = os.path.join(ROOT, "scripts", "clock_report.py")
    if not os.path.exists(script):
        raise CannotRun(f"no clock report script {script}")
    output = os.path.join(args.work, "clock_report.txt")
    os.makedirs(args.work, exist_ok=True)
    if os.path.exists(output):
        os.remove(output)
    command = [sys.executable, script, arrivals, "--out", output, "--clock", args.clock,
               "--max-insertion", f"{INSERTION_MAX_PS:g}", "--max-skew", f"{SKEW_MAX_PS:g}"]
    for macro, latency in SRAM_LATENCY_PS.items():
        command += ["--latency", f"{macro}={latency:g}", "--expect", f"{macro}={SRAM_COUNT[macro]}"]
    subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if not os.path.exists(output):
        raise CannotRun(f"the clock report on {arrivals} wrote nothing")
    return output


def check_clocks(args):
    path = clock_report(args)
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]

    # Only insertion and skew are judged here, against the limits above. Port
    # registers are held to their mean arrival by sign-off.
    # The insertion delay is held at the midway and at the late arrival.
    insertion = {}
    late = {}
    skew = {}
    tables = {"insertion delay": insertion, "late insertion delay": late, "skew": skew}
    for line in lines:
        found = re.match(rf"^(PASS|FAIL)  {re.escape(args.clock)} (\S+): (late insertion delay|insertion delay|skew) "
                         r"(-?[\d.]+) ps", line)
        if found:
            tables[found.group(3)][found.group(2)] = float(found.group(4))
        elif line.startswith("FAIL  ") and " port registers " not in line:
            raise CannotRun(f"{path}: {line[6:]}")
    if not insertion or set(insertion) != set(skew) or set(insertion) != set(late):
        raise CannotRun(f"{path}: no insertion, late insertion and skew of {args.clock} at the same corners")
    passed = (all(value <= INSERTION_MAX_PS for value in insertion.values())
              and all(value <= INSERTION_MAX_PS for value in late.values())
              and all(value <= SKEW_MAX_PS for value in skew.values()))
    figures = ", ".join(f"{insertion[corner]:.1f} ({late[corner]:.1f} late) and {skew[corner]:.1f} ps at {corner}"
                        for corner in sorted(insertion))
    text = (f"{args.clock} insertion and skew {figures} (at most {INSERTION_MAX_PS:.0f} and "
            f"{SKEW_MAX_PS:.0f})")

    # The mean arrival at the flops at SS, where a grade must match the spine
    # of the release whose slot it takes.
    if args.mean_arrival:
        low, _, high = args.mean_arrival.partition(":")
        low, high = float(low), float(high)
        section = False
        mean = None
        for line in lines:
            if line.strip() == args.clock:
                section = True
            elif section and re.match(r"^\S+$", line.strip()) and not line.startswith("="):
                section = False
            found = re.match(r"^slow\s+flops\s+\d+\s+[-\d.]+\s+([-\d.]+)\s", line)
            if section and found and mean is None:
                mean = float(found.group(1))
        if mean is None:
            raise CannotRun(f"{path}: no mean arrival of {args.clock} at the flops at SS")
        passed = passed and low <= mean <= high
        text += f", mean arrival at the flops {mean:.1f} ps at slow ({low:g} to {high:g})"
    return passed, f"{text}, {os.path.relpath(path)}", []


# SCAN
def check_scan(args):
    path = args.scan_log
    if not os.path.exists(path):
        raise CannotRun(f"no log of the scan shift check {path}")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    header = next((re.match(r"netlist (\S+): \d+ cells, (\d+) chains of (\d+) to (\d+) flops", line)
                   for line in lines if line.startswith("netlist ")), None)
    if not header:
        raise CannotRun(f"{path}: no netlist line")
    netlist, chains, shortest, longest = header.group(1), int(header.group(2)), header.group(3), header.group(4)
    if not os.path.exists(netlist):
        raise CannotRun(f"{path}: the netlist {netlist} is gone")
    if os.path.getmtime(netlist) > os.path.getmtime(path):
        raise CannotRun(f"{path} is older than {netlist}")
    shifted = sum(1 for line in lines if re.match(r"PASS  chain \d+:", line))
    failed = [line for line in lines if line.startswith("FAIL")]
    passed = bool(lines) and lines[-1] == "scan shift check passed" and shifted == chains and not failed
    text = f"{shifted} of {chains} chains of {shortest} to {longest} flops shifted, {netlist}"
    if failed:
        text += f", first fault: {failed[0][6:]}"
    return passed, text, []


RUNNERS = {
    "outline": check_outline,
    "slvt_share": check_slvt,
    "hold_buffers": check_hold,
    "latency": check_latency,
    "clocks": check_clocks,
    "scan": check_scan,
}


def main():
    parser = argparse.ArgumentParser(description="Holds the build outputs to the targets that sign-off does not measure.")
    parser.add_argument("checks", nargs="*", metavar="CHECK", help=f"any of {', '.join(CHECKS)}; all when none is named")
    parser.add_argument("--layout-dir", default=os.path.join(ROOT, "build", "layout", "vfe"))
    parser.add_argument("--floorplan-def", help="DEF of the floorplan stage")
    parser.add_argument("--def", dest="def_file", help="routed DEF, instead of the one that sign-off reads")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEFs")
    parser.add_argument("--signoff-config", default=os.path.join(ROOT, "signoff", "vfe.toml"))
    parser.add_argument("--signoff-reports", default=os.path.join(ROOT, "build", "signoff", "*", "report.json"))
    parser.add_argument("--clock-report", help="output of the layout flow's clock report")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--hold-pattern", default="hold*", help="instance names that the router's hold repair gives")
    parser.add_argument("--scan-log", default=os.path.join(ROOT, "build", "targets", "scan_shift.log"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "targets"), help="folder for the clock report")
    parser.add_argument("--kept-outline", help="DEF whose die and core the floorplan must equal, for a grade in its slot")
    parser.add_argument("--kept-floorplan", help="floorplan DEF of the kept outline, for its starting utilization")
    parser.add_argument("--mean-arrival", metavar="MIN:MAX", help="bounds in ps of the mean arrival at the flops at SS")
    args = parser.parse_args()
    unknown = [name for name in args.checks if name not in CHECKS]
    if unknown:
        parser.error(f"no check {', '.join(unknown)}; the checks are {', '.join(CHECKS)}")

    failures = 0
    for name in args.checks or CHECKS:
        try:
            passed, text, details = RUNNERS[name](args)
        except CannotRun as reason:
            passed, text, details = False, f"can't run: {reason}", []
        except (OSError, ValueError, KeyError, TypeError) as error:
            passed, text, details = False, f"can't run: {type(error).__name__}: {error}", []
        print(f"{'PASS' if passed else 'FAIL'}  {name:<13} {text}")
        for line in details:
            print(f"      {'':<13} {line}")
        failures += not passed
    print(f"targets: {failures} failed" if failures else "targets: all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
