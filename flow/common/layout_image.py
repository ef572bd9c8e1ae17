#!/usr/bin/env python3
# Layout picture of a placed DEF

import argparse
import os
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Drawn layers: number, fill colour, whether solid
STYLE = {
    "cells": (1, 0x7f8fb0, True),
    "taps": (2, 0xb0b0b0, True),
    "macros": (3, 0x303848, True),
    "straps": (4, 0xd04040, True),
    "pins": (5, 0x000000, True),
    "die": (6, 0x000000, False),
}


def main() -> int:
    parser = argparse.ArgumentParser(description="Draw a placed DEF into a small PNG")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("png_file", type=Path)
    parser.add_argument("--width", type=int, default=500)
    args = parser.parse_args()

    # Read the DEF with the kit's LEFs
    platform = Path(os.environ["PLATFORM_DIR"])
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [str(platform / "lef" / name) for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "fakeram7_256x32.lef", "fakeram_256x64.lef")]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_obstructions = False
    options.lefdef_config.macro_resolution_mode = 1
    print(f"layout_image: reading {args.def_file}", flush=True)
    source = db.Layout()
    source.read(str(args.def_file), options)
    top = source.top_cell()

    # Redraw instances, straps and pins
    picture = db.Layout()
    picture.dbu = source.dbu
    drawing = picture.create_cell("picture")
    layers = {name: picture.layer(number, 0) for name, (number, _, _) in STYLE.items()}
    for instance in top.each_inst():
        name = instance.cell.name
        kind = "macros" if name.startswith("fakeram") else "taps" if name.startswith("TAPCELL") else "cells"
        drawing.shapes(layers[kind]).insert(instance.bbox())
    for info, kind, grow in ((db.LayerInfo("M5"), "straps", 0.0), (db.LayerInfo("M4.PIN"), "pins", 0.3),
                             (db.LayerInfo("M5.PIN"), "pins", 0.3)):
        index = source.find_layer(info)
        if index is not None:
            shapes = db.Region(top.shapes(index)).merged()
            if kind == "pins":
                shapes = shapes.with_area(0, round(1.0 / source.dbu ** 2), False)
            drawing.shapes(layers[kind]).insert(shapes.sized(round(grow / source.dbu)))
    drawing.shapes(layers["die"]).insert(top.bbox())

    # Render without text or grid
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for name, (number, colour, solid) in STYLE.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if solid else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = drawing.bbox()
    height = round(args.width * box.height() / max(box.width(), 1))
    view.save_image(str(args.png_file), args.width, height)
    print(f"layout_image: wrote {args.png_file} ({args.width} x {height} px)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
