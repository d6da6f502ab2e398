# ==============================================================================
# stream_gds.py
# GDS of the slice from its DEF and the cell layouts
# ==============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cell layouts merged in")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True, help="GDS files of the cell layouts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Layer map and reader options of the platform, with the LEF files given
    # by absolute path, since the technology file counts its own from the
    # DEF's folder and would drop the vias.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

    # Cells as instances: the abstracts that the LEF gave are emptied, and the
    # cell layouts of the same names are read into them. Via cells of the DEF
    # keep their shapes.
    library = set()
    for cells in args.cells:
        scratch = db.Layout()
        scratch.read(cells)
        library.update(cell.name for cell in scratch.each_cell())

    used = set()
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in library:
            cell.clear()
            used.add(cell.name)

    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for cells in args.cells:
        layout.read(cells, merge)

    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            cell.prune_cell()

    empty = sorted(name for name in used if layout.cell(name).is_empty())
    if empty:
        sys.exit(f"stream_gds: {len(empty)} cells have no layout: {' '.join(empty[:10])}")

    # No time stamps, so that a rerun writes the same file.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"wrote {args.out}: {len(used)} cells, top {args.top}")


if __name__ == "__main__":
    main()
