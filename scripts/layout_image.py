#!/usr/bin/env python3
"""Draw a placed or routed DEF as a PNG with KLayout (cells, macros, blockages, pins, supply straps)."""

import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--width", type=int, default=1800)
    parser.add_argument("--signals", action="store_true", help="draw signal routing too")
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (1000/0)"
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "PLACEMENT_BLK (1001/0)"
    config.produce_regions = False
    config.produce_routing = args.signals
    config.produce_special_routing = True
    config.produce_pins = True
    config.produce_via_geometry = False
    config.macro_resolution_mode = 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.def_file, options, True)
    view.max_hier()
    for layer in view.each_layer():
        if layer.source_name.startswith("Metal1") or layer.source_name.startswith("Metal2"):
            layer.visible = False
    view.zoom_fit()

    top = view.active_cellview().cell
    height = int(args.width * top.dbbox().height() / max(top.dbbox().width(), 1e-9))
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
