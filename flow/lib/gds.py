import argparse
import fnmatch
import sys

import klayout.db as db

# LAYERS
# GDS layer numbers of the metals in the platform's layer map. Pins come in on datatype 251.
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
DRAWN, PIN = 0, 251


def parse():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with its cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--gds", action="append", required=True, help="the cells' layouts")
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-empty", action="append", default=[], metavar="PATTERN",
                        help="macros with no layout, left as empty cells")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                        help="a hardened block and its own streamed layout")
    return parser.parse_args()


def main():
    args = parse()

    # DEF WITH ITS ABSTRACTS
    # The LEF paths are given whole, because the technology file counts its own from the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")

    # CELL LAYOUTS
    # Each cell's abstract is emptied and filled again from the kit's layout of the same name.
    # The vias stay as the DEF and LEF define them.
    drawn_cells = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        drawn_cells |= {cell.name for cell in library.each_cell()}
    blocks = dict(item.split("=", 1) for item in args.block)
    used = {layout.cell(index).name for index in top.each_child_cell()} - set(blocks)
    cells = used & drawn_cells
    vias = used - drawn_cells
    empty_macros = {name for name in vias if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.allow_empty)}
    if strays := sorted(name for name in vias - empty_macros if not name.upper().startswith("VIA")):
        sys.exit(f"gds: no layout for {len(strays)} cells, first {strays[0]}")
    for name in empty_macros:
        layout.cell(name).clear()
    for name in cells:
        layout.cell(name).clear()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in args.gds:
        layout.read(path, merge)
    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            cell.prune_cell()
    empty = sorted(name for name in cells if layout.cell(name).is_empty())
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells, first {empty[0]}")

    # HARDENED BLOCKS
    # A block's cell is filled from its own layout as a tree of new cells, because its via
    # cells share names with the top's but not their shapes.
    for name, path in blocks.items():
        block_layout = db.Layout()
        block_layout.read(path)
        source = block_layout.cell(name)
        target = layout.cell(name)
        if source is None or target is None:
            sys.exit(f"gds: block {name} is missing in {path} or in the DEF")
        target.clear()
        target.copy_tree(source)
        print(f"gds: block {name} from {path}, {block_layout.cells()} cells")

    # PINS ON DRAWN METAL
    # The KLayout deck reads drawn metal alone, so each pin shape is copied onto its metal.
    copied = 0
    for number in METALS.values():
        pins = layout.find_layer(number, PIN)
        if pins is None:
            continue
        drawn = layout.layer(number, DRAWN)
        for shape in top.shapes(pins).each():
            top.shapes(drawn).insert(shape)
            copied += 1

    # Without timestamps the same layout gives the same bytes, so that sign-off's record of
    # the tile's GDS holds when an unchanged tile is streamed out again.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"gds: {args.out}, {len(cells)} cell masters and {len(vias - empty_macros)} vias, {copied} pin shapes copied onto drawn metal")
    if empty_macros:
        print(f"gds: left empty, no layout: {' '.join(sorted(empty_macros))}")
    print(f"gds: database unit {layout.dbu} um, top cell {args.top}")


if __name__ == "__main__":
    main()
