#!/usr/bin/env python3
# GDS merge of a routed block

import argparse
import os
import sys

import klayout.db as db

# GDS layer numbers of the metals and cuts above M6, which a partition must leave to its parent
ABOVE_M6 = {65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9", 96: "Pad"}


def fail(text):
    print(f"merge_gds: FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the cells' own layouts")
    parser.add_argument("--lyt", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, technology first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
    parser.add_argument("--black-box", action="append", default=[], help="macro that has no layout")
    parser.add_argument("--top-layer", type=int, default=0, help="1 to 6: fail on any shape above M6")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the kit's layer map
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    # LEF paths count from the DEF's folder, so they are given whole
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.def_file} has no cell {args.top}")
    print(f"merge_gds: read {args.def_file}, {top.child_instances()} instances, dbu {layout.dbu} um")

    # Empty the LEF views of the cells that the layouts will fill, and of the black boxes
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        drawn |= {cell.name for cell in library.each_cell()}
    used = {layout.cell(index).name for index in top.each_child_cell()}
    for name in used & (drawn | set(args.black_box)):
        layout.cell(name).clear()

    # Read the cells' layouts, which fill the emptied cells of the same name
    for path in args.gds:
        layout.read(path)
        print(f"merge_gds: merged {path}")

    # Every placed cell of the LEF needs a layout, apart from the black boxes
    masters = set()
    for path in args.lef:
        with open(path) as handle:
            masters |= {line.split()[1] for line in handle if line.startswith("MACRO ")}
    missing = sorted(name for name in (used & masters) - set(args.black_box) if name not in drawn or layout.cell(name).is_empty())
    if missing:
        fail(f"no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")
    print(f"merge_gds: {len(used & masters)} cells drawn from their layouts, black boxes: {', '.join(args.black_box) or 'none'}")

    # A partition keeps to M1 to M6
    if args.top_layer:
        above = []
        for number, name in ABOVE_M6.items():
            index = layout.find_layer(number, 0)
            if index is not None and not db.Region(top.begin_shapes_rec(index)).is_empty():
                above.append(name)
        if above:
            fail(f"shapes above M{args.top_layer}: {', '.join(above)}")
        print(f"merge_gds: no shape above M{args.top_layer}")

    # Write the top cell and what it holds
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    # Leave the dates out, so that the same layout always gives the same file
    save.gds2_write_timestamps = False
    save.clear_cells()
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"merge_gds: wrote {args.out}")


if __name__ == "__main__":
    main()
