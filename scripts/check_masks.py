#!/usr/bin/env python3
"""Masks that differ between two streamed layouts"""

import argparse
import sys

import klayout.db as db

# Drawn mask layers of the kit's stream (layer, datatype); pins, labels and blockages are not masks
MASKS = {
    "M1": (19, 0), "V1": (21, 0), "M2": (20, 0), "V2": (25, 0), "M3": (30, 0), "V3": (35, 0),
    "M4": (40, 0), "V4": (45, 0), "M5": (50, 0), "V5": (55, 0), "M6": (60, 0), "V6": (65, 0),
    "M7": (70, 0), "V7": (75, 0), "M8": (80, 0), "V8": (85, 0), "M9": (90, 0), "V9": (95, 0),
}
WINDOW = 500  # dbu around each difference for the merged comparison


def log(message):
    print(f"check_masks: {message}", flush=True)


def load(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"check_masks: FAIL: {path} has no cell {top}")
    return layout, cell


def is_via(cell):
    return cell.name.lower().startswith("via") and cell.child_cells() == 0


def instances(cell):
    found = []
    for inst in cell.each_inst():
        if not is_via(inst.cell):
            found.append((inst.cell.name, str(inst.cplx_trans), inst.na, inst.nb))
    return sorted(found)


# A cell's own shapes on a layer, with the vias placed in it, which the stream writes as cells of their own
def own_region(layout, cell, layer_key):
    index = layout.find_layer(*layer_key)
    if index is None:
        return db.Region()
    vias = [child for child in cell.each_child_cell() if is_via(layout.cell(child))]
    if not vias:
        return db.Region(cell.shapes(index))
    shapes = cell.begin_shapes_rec(index)
    shapes.max_depth = 1
    shapes.unselect_all_cells()
    shapes.select_cells([cell.cell_index()] + vias)
    return db.Region(shapes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the layout before the change")
    parser.add_argument("--final", required=True, help="the layout after it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--may-change", default="", help="masks that the change may alter, such as V1,M2,V2")
    args = parser.parse_args()
    allowed = {name for name in args.may_change.split(",") if name}
    unknown = allowed - set(MASKS)
    if unknown:
        sys.exit(f"check_masks: FAIL: unknown masks {sorted(unknown)}")

    start, start_top = load(args.start, args.top)
    final, final_top = load(args.final, args.top)
    if start.dbu != final.dbu:
        sys.exit(f"check_masks: FAIL: database units differ ({start.dbu} and {final.dbu})")

    # Every layer of every cell below the top, and the top's instances, must be alike
    failures = []
    start_cells = {cell.name: cell for cell in start.each_cell()}
    final_cells = {cell.name: cell for cell in final.each_cell()}
    if set(start_cells) != set(final_cells):
        failures.append(f"cells differ: {sorted(set(start_cells) ^ set(final_cells))[:10]}")
    layer_keys = sorted({(info.layer, info.datatype) for info in start.layer_infos()} |
                        {(info.layer, info.datatype) for info in final.layer_infos()})
    compared = 0
    for name in sorted(set(start_cells) & set(final_cells)):
        if name == args.top:
            continue
        if instances(start_cells[name]) != instances(final_cells[name]):
            failures.append(f"cell {name}: instances differ")
            continue
        for key in layer_keys:
            difference = own_region(start, start_cells[name], key) ^ own_region(final, final_cells[name], key)
            if not difference.is_empty():
                failures.append(f"cell {name}: layer {key[0]}/{key[1]} differs")
        compared += 1
    if instances(start_top) != instances(final_top):
        failures.append(f"{args.top}: placed instances differ")
    log(f"{compared} cells below {args.top} and {len(instances(start_top))} placements compared")

    # The top's own shapes: where they differ, compare the merged mask in a window round the difference
    changed = {}
    for key in layer_keys:
        own = own_region(start, start_top, key) ^ own_region(final, final_top, key)
        if own.is_empty():
            continue
        name = next((mask for mask, mask_key in MASKS.items() if mask_key == key), f"{key[0]}/{key[1]}")
        windows = own.sized(WINDOW).merged()
        start_index, final_index = start.find_layer(*key), final.find_layer(*key)
        merged_start = db.Region(start_top.begin_shapes_rec_touching(start_index, windows.bbox())) \
            if start_index is not None else db.Region()
        merged_final = db.Region(final_top.begin_shapes_rec_touching(final_index, windows.bbox())) \
            if final_index is not None else db.Region()
        mask_difference = (merged_start & windows) ^ (merged_final & windows)
        shapes = own.count()
        if mask_difference.is_empty():
            log(f"{name}: {shapes} own shapes of the top differ, all inside shapes of the same layer, so the mask is unchanged")
            continue
        area = mask_difference.area() * start.dbu * start.dbu
        changed[name] = area
        log(f"{name}: mask differs over {area:.4f} um2 ({mask_difference.count()} polygons)")

    for name, area in sorted(changed.items()):
        if name not in allowed:
            failures.append(f"mask {name} changed over {area:.4f} um2, and it may not change")
    log(f"masks changed: {', '.join(sorted(changed)) or 'none'} ({len([m for m in changed if m in MASKS])} of {len(MASKS)} metal and via masks)")
    if failures:
        for failure in failures:
            print(f"check_masks: FAIL: {failure}")
        sys.exit(1)
    log(f"PASS: only {', '.join(sorted(allowed)) or 'no mask'} may change, and no other layer did")


if __name__ == "__main__":
    main()
