#!/usr/bin/env python3
# ============================================================================
# finish.py  GDS merge of the routed block and its picture
# ============================================================================
import argparse
import json
import os
import sys

import klayout.db as db
import klayout.lay as lay

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
CELLS = os.path.join(KIT, "libs.ref", "sg13g2_stdcell")
SRAMS = os.path.join(KIT, "libs.ref", "sg13g2_sram")
KLAYOUT_TECH = os.path.join(KIT, "libs.tech", "klayout", "tech")

PICTURE_WIDTH = 2000


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def stream(def_path, top, macros):
    """Reads the routed DEF with the kit's cell and SRAM layouts in place of their abstracts."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(CELLS, "lef", "sg13g2_tech.lef"),
                        os.path.join(CELLS, "lef", "sg13g2_stdcell.lef")] + \
                       [os.path.join(SRAMS, "lef", f"{name}.lef") for name in macros]
    config.read_lef_with_def = False
    config.map_file = os.path.join(KLAYOUT_TECH, "sg13g2.map")
    config.produce_lef_pins = True
    config.produce_pins = True
    config.produce_labels = True
    config.produce_lef_labels = True

    # Every cell comes from its GDS, so no abstract geometry is drawn. The reader keeps
    # only references to these layouts, which must outlive the read.
    sources = [read_gds(os.path.join(CELLS, "gds", "sg13g2_stdcell.gds"))] + \
              [read_gds(os.path.join(SRAMS, "gds", f"{name}.gds")) for name in macros]
    config.macro_resolution_mode = 2
    config.macro_layouts = sources

    layout = db.Layout()
    layout.read(def_path, options)
    if not layout.has_cell(top):
        sys.exit(f"finish: {def_path} has no cell {top}")
    return layout


def check_cells(layout, top):
    """Every instantiated cell must have a drawn layout, and an empty one means a missing GDS."""
    empty = []
    for index in layout.cell(top).each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            empty.append(cell.name)
    if empty:
        sys.exit(f"finish: cells without layout: {' '.join(sorted(empty)[:20])}")


def picture(gds_path, png_path):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds_path, True)
    view.load_layer_props(os.path.join(KLAYOUT_TECH, "sg13g2.lyp"))
    view.max_hier()
    box = view.active_cellview().cell.dbbox()
    height = round(PICTURE_WIDTH * box.height() / box.width())
    view.save_image_with_options(png_path, PICTURE_WIDTH, height, 0, 0, 0, box, False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--png")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    top = design["top"]

    layout = stream(args.def_path, top, design["macros"])
    check_cells(layout, top)
    layout.write(args.gds)
    print(f"finish: {args.gds}, {layout.cells()} cells")

    if args.png:
        picture(args.gds, args.png)
        print(f"finish: {args.png}")


if __name__ == "__main__":
    main()
