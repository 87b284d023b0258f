# ==========================================================================
# stream_gds.py  Merge a routed DEF with cell layouts into GDS
# ==========================================================================

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="", help="regex of cells that may stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Reader settings
    # The technology's LEF paths count from the DEF's folder, and a missing
    # LEF only warns and drops the vias, so every LEF is named here.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    # Routed block
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: {args.def_file} has no cell {args.top}")

    # Cell views from LEF are emptied so that only the GDS fills them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    for gds in args.gds:
        layout.read(gds)

    # Copy of the top's tree only
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(layout.cell(args.top))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index():
            continue
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
    if empty:
        sys.exit(f"stream_gds: {len(empty)} cells have no layout, first {sorted(empty)[:5]}")

    merged.write(args.out)
    print(f"stream_gds: wrote {args.out} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
