#!/usr/bin/env python3
# Picture of a merged GDS

import argparse
import os
import sys

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="Draw a GDS with every level of its hierarchy")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer", action="append", required=True,
                        help="layer/datatype:colour to draw, such as 20/0:#3060c0; later ones lie on top")
    parser.add_argument("--outline", action="append", default=[], help="layer/datatype:colour to draw as outlines only")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1800)
    parser.add_argument("--max-bytes", type=int, default=1_000_000)
    args = parser.parse_args()

    # Load the layout on a white ground, without labels
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    index = view.load_layout(args.gds, False)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    print(f"gds_picture: {args.gds}, top {top.name}, {layout.cells()} cells", flush=True)

    # Draw each named layer in one solid colour; wells, implants and the supply straps above would hide the wires
    view.clear_layers()
    for entry, pattern in [(entry, 0) for entry in args.layer] + [(entry, 1) for entry in args.outline]:
        source, colour = entry.split(":")
        properties = lay.LayerPropertiesNode()
        properties.source = f"{source}@{index + 1}"
        properties.fill_color = int(colour.lstrip("#"), 16)
        properties.frame_color = int(colour.lstrip("#"), 16)
        properties.dither_pattern = pattern
        properties.width = 1 + pattern
        view.insert_layer(view.end_layers(), properties)

    # Draw every level, so that the partitions' own cells and wires show, not only the top's
    view.max_hier_levels = 99
    view.zoom_fit()
    box = top.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    size = os.path.getsize(args.out)
    print(f"gds_picture: wrote {args.out}, {args.width} x {height} pixels, {size} bytes")
    if size > args.max_bytes:
        print(f"gds_picture: FAIL {args.out} is over {args.max_bytes} bytes")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
