#!/usr/bin/env python3
# ============================================================================
# merge_gds.py
# Routed DEF merged with the cell layouts into GDS
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Routed design with vias, pins and wires
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # Cell views from LEF give way to the kit's layouts. The DEF's own vias stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # Only the design's own tree goes out
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"merge_gds: {cell.name} has no layout and stays empty")
            else:
                print(f"merge_gds: ERROR {cell.name} has no layout")
                errors += 1
        elif cell.parent_cells() == 0:
            print(f"merge_gds: ERROR {cell.name} is not placed in {args.top}")
            errors += 1
    if errors:
        sys.exit(f"merge_gds: {errors} errors, no GDS written")

    merged.write(args.out)
    print(f"merge_gds: wrote {args.out} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
