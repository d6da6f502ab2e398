# ==============================================================================
# stream_gds.py
# GDS of the top with the cell and slice layouts merged in
# ==============================================================================

import argparse
import sys

import klayout.db as db


def read_names(path):
    scratch = db.Layout()
    scratch.read(path)
    return scratch, {cell.name for cell in scratch.each_cell()}


def main():
    parser = argparse.ArgumentParser(description="Stream the routed top to GDS with cell and slice layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True, help="GDS of the standard cells")
    parser.add_argument("--macro", required=True, help="GDS of the slice, its top cell named as its LEF macro")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology file counts its LEF paths from the DEF's folder, and a
    # DEF streamed from elsewhere would lose its vias; the LEFs are given here
    # by absolute path instead.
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

    # Standard cells: the LEF abstracts are emptied and the cell layouts of
    # the same names read into them.
    library = set()
    for path in args.cells:
        library |= read_names(path)[1]
    used = set()
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in library:
            cell.clear()
            used.add(cell.name)
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in args.cells:
        layout.read(path, merge)

    # The slice: its abstract is renamed out of the way, its GDS is read with
    # the cells that both layouts share (standard cells and vias) taken from
    # the top, and every slice instance is pointed at the real layout.
    slice_layout, slice_names = read_names(args.macro)
    slice_top = slice_layout.top_cell().name
    abstract = layout.cell(slice_top)
    if abstract is None:
        sys.exit(f"stream_gds: the top has no instance of {slice_top}")
    abstract.name = f"{slice_top}_abstract"

    shared = sorted(name for name in slice_names if name != slice_top and layout.cell(name) is not None)
    for name in shared:
        ours = layout.cell(name).bbox()
        theirs = slice_layout.cell(name).bbox()
        scale = slice_layout.dbu / layout.dbu
        if ours != theirs.transformed(db.ICplxTrans(scale)):
            sys.exit(f"stream_gds: cell {name} differs between the top and {args.macro}")

    skip = db.LoadLayoutOptions()
    skip.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(args.macro, skip)
    real = layout.cell(slice_top)
    if real is None or real.is_empty():
        sys.exit(f"stream_gds: {args.macro} brought no layout for {slice_top}")

    slices = 0
    for instance in list(top.each_inst()):
        if instance.cell_index == abstract.cell_index():
            instance.cell_index = real.cell_index()
            slices += 1
    abstract.delete()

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
    print(f"wrote {args.out}: {len(used)} cells, {slices} slices ({len(shared)} cells shared with {args.macro}), top {args.top}")


if __name__ == "__main__":
    main()
