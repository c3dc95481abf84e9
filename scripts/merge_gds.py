#!/usr/bin/env python3
"""Merge the routed DEF with the cell layouts into one GDS"""
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map and explicit LEF paths
    # The technology file names its LEF relative to the DEF's folder, which loses the
    # vias when the DEF lies elsewhere, so every LEF is given here.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"merge_gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"merge_gds: FAIL no top cell {args.top} in the DEF")
        return 1

    # Empty the cells drawn from LEF, keeping the vias, and read their layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        print(f"merge_gds: reading {path}")
        layout.read(path)

    # Keep the top and what it instantiates
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # Check that every cell has a layout
    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed is not None and allowed.fullmatch(cell.name):
                print(f"merge_gds: {cell.name} has no layout and stays empty (allowed)")
            else:
                print(f"merge_gds: FAIL {cell.name} has no layout")
                errors += 1
        elif cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"merge_gds: FAIL orphan cell {cell.name}")
            errors += 1
    instances = sum(1 for _ in merged_top.each_inst())
    print(f"merge_gds: {merged.cells()} cells, {instances} instances in {args.top}")
    if errors:
        print(f"merge_gds: FAIL {errors} cells without layout, {args.out} not written")
        return 1

    # Write zeros for the GDS time stamps, so a rebuild of the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"merge_gds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
