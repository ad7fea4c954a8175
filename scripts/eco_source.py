#!/usr/bin/env python3
"""Copy the released sources, apply an ECO's patches and write the copy's design file."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "constraints", "design.json"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path, help="folder for the patched copy")
    parser.add_argument("--design", required=True, type=Path, help="design file to write for the copy")
    parser.add_argument("--patch", action="append", default=[], type=Path, help="patch for patch -p1, in order")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=PERIOD:TARGET",
                        help="a clock's period and target in ns, for a speed grade")
    parser.add_argument("--sdc", action="append", default=[], help="the flow's constraints, for a speed grade")
    args = parser.parse_args()

    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    for name in COPIED:
        if Path(name).is_dir():
            shutil.copytree(name, args.out / name)
        else:
            shutil.copy2(name, args.out / name)

    for patch in args.patch:
        result = subprocess.run(
            ["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(args.out), "-i", str(patch.resolve())],
            capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"eco_source: {patch} does not apply")

    # A speed grade's clocks and constraints, in the copy's design file too,
    # so that a bench run in the copy takes the grade's period.
    design = json.loads((args.out / "design.json").read_text())
    for clock in args.clock:
        port, _, times = clock.partition("=")
        period, _, target = times.partition(":")
        entries = [entry for entry in design["clocks"] if entry["port"] == port]
        if not entries or not period or not target:
            sys.exit(f"eco_source: --clock {clock} names no clock of the design, or lacks a time")
        entries[0]["period_ns"] = float(period)
        entries[0]["target_ns"] = float(target)
    if args.sdc:
        design["flow"]["sdc"] = args.sdc
    if args.clock or args.sdc:
        (args.out / "design.json").write_text(json.dumps(design, indent=2) + "\n")

    # The design's own files point into the copy; the specification and the
    # model stay those of the project.

    def moved(path):
        return str(args.out / path) if (args.out / path).exists() else path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    for key in ("files", "inc", "data"):
        design["bench"][key] = [moved(path) for path in design["bench"][key]]
    args.design.parent.mkdir(parents=True, exist_ok=True)
    args.design.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
