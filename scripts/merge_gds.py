#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS and merges in the cells' own layout.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--cells", action="append", default=[], help="GDS of the cells")
    parser.add_argument("--black-box", action="append", default=[],
                        help="macro with no layout of its own, kept as its LEF view")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology's LEF paths would count from the DEF's folder, so every
    # LEF is named here with its full path.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    used = {layout.cell(index).name for index in top.called_cells()}

    # CELL LAYOUT
    # Each cell's own layout replaces the LEF view that the DEF reader made.
    replace = db.LoadLayoutOptions()
    replace.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.cells:
        layout.read(path, replace)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    missing = []
    for name in sorted(used):
        cell = layout.cell(name)
        if cell is None or (cell.is_empty() and name not in args.black_box):
            missing.append(name)
    if missing:
        print(f"cells without layout: {', '.join(missing[:10])}{' ...' if len(missing) > 10 else ''}")
        return 1

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.gds_file, save)
    print(f"wrote {args.gds_file}: top {top.name}, {len(used)} cells, "
          f"{sum(1 for _ in top.each_inst())} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
