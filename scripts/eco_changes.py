#!/usr/bin/env python3
"""List what an ECO changed between two routed DEFs: cells and routed nets."""

import argparse
import re
import sys

from layout_def import statements

FILL = re.compile(r"^(FILLER|TAP)")


def read(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        cells[words[0]] = (words[1], place.groups()[1:] if place else None)
    nets = {}
    for statement in statements(text, "NETS"):
        name = statement.split(None, 1)[0]
        # The routing is what follows the pin list; spacing and order of
        # statements do not change it.
        routing = statement.find("+ ROUTED")
        nets[name] = " ".join(statement[routing:].split()) if routing >= 0 else ""
    return cells, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF before the ECO")
    parser.add_argument("final", help="DEF after the ECO")
    args = parser.parse_args()

    start_cells, start_nets = read(args.start)
    final_cells, final_nets = read(args.final)
    if not start_cells or not final_cells or not start_nets or not final_nets:
        sys.exit("eco_changes: a DEF without components or nets")

    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    resized = sorted(name for name in set(start_cells) & set(final_cells)
                     if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in set(start_cells) & set(final_cells)
                   if start_cells[name][1] != final_cells[name][1])
    nets_added = sorted(set(final_nets) - set(start_nets))
    nets_removed = sorted(set(start_nets) - set(final_nets))
    rerouted = sorted(name for name in set(start_nets) & set(final_nets) if start_nets[name] != final_nets[name])

    def logic(names):
        return [name for name in names if not FILL.match(name)]

    def fill(names):
        return [name for name in names if FILL.match(name)]

    print(f"ECO changes from {args.start} to {args.final}")
    print(f"cells: {len(logic(added))} added, {len(logic(removed))} removed, {len(logic(resized))} resized, "
          f"{len(logic(moved))} moved; fill and taps: {len(fill(added))} added, {len(fill(removed))} removed, "
          f"{len(fill(resized))} changed, {len(fill(moved))} moved")
    print(f"nets: {len(nets_added)} added, {len(nets_removed)} removed, {len(rerouted)} routed again")
    for kind, names, cells in (("added", added, final_cells), ("removed", removed, start_cells),
                               ("resized", resized, final_cells), ("moved", moved, final_cells)):
        for name in logic(names):
            line = f"  {kind:8} {name} {cells[name][0]}"
            if kind == "resized":
                line = f"  {kind:8} {name} {start_cells[name][0]} -> {final_cells[name][0]}"
            print(line)
    for kind, names in (("added", nets_added), ("removed", nets_removed), ("routed", rerouted)):
        for name in names:
            print(f"  net {kind:8} {name}")
    for kind, names in (("added", added), ("removed", removed), ("changed", resized), ("moved", moved)):
        for name in fill(names):
            print(f"  fill {kind:8} {name}")


if __name__ == "__main__":
    main()
