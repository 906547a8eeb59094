"""Stream a routed DEF to GDS with the layouts of its cells and macros merged in."""
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.map_file = args.map
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    used = {layout.cell(index).name for index in top.called_cells()}

    # the cell layouts replace the abstracts that the LEF gave
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        layout.read(path, merge)

    # library cells that the design does not use stay out of the file
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name.startswith("VIA_"):
            continue
        if cell.bbox().empty() and not (args.allow_empty and re.fullmatch(args.allow_empty, cell.name)):
            empty.append(cell.name)
    if empty:
        print(f"gds: cells without layout: {', '.join(sorted(empty)[:10])}", file=sys.stderr)
        sys.exit(1)

    missing = sorted(name for name in used if not name.startswith("VIA_") and layout.cell(name) is None)
    if missing:
        print(f"gds: cells lost in the merge: {', '.join(missing[:10])}", file=sys.stderr)
        sys.exit(1)

    # no write dates, so that a rebuild from the same DEF gives the same bytes
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds: {args.out}, top cell {top.name}, {len(list(top.each_child_cell()))} child cells")


if __name__ == "__main__":
    main()
