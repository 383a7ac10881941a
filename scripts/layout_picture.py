#!/usr/bin/env python3
"""Layout picture from a DEF"""

import argparse
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--layers", default="", help="comma-separated layer names to show, all when empty")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    technology = [lef for lef in lefs if "tech" in os.path.basename(lef)]
    cells = [lef for lef in lefs if lef not in technology]

    # Read the layout
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = technology + cells
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = False
    lefdef.produce_labels = False
    lefdef.produce_lef_labels = False
    lefdef.produce_obstructions = True
    options.lefdef_config = lefdef
    layout = db.Layout()
    print("picture: reading %s" % args.def_file)
    layout.read(args.def_file, options)

    # Draw
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    # Colour the layers
    # Cell pins on M1 show the density of placed cells, macros show by their obstructions.
    colours = {"M1": 0xb0b0b0, "M2": 0x66ccee, "M3": 0x228833, "M4": 0xccbb44,
               "M5": 0xee6677, "M6": 0xaa3377, "M7": 0x332288, "M8": 0x999933, "M9": 0x882255}
    wanted = {name for name in args.layers.split(",") if name}
    view.clear_layers()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        name = info.name.split(".")[0] if info.name else str(info.layer)
        if wanted and name not in wanted:
            continue
        node = lay.LayerPropertiesNode()
        node.source = info.name if info.layer < 0 else "%d/%d" % (info.layer, info.datatype)
        colour = colours.get(name, 0x777777)
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if name == "M1" else 5
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = int(args.width * box.height() / max(box.width(), 1e-9))
    view.save_image(args.out, args.width, height)
    print("picture: wrote %s (%d x %d)" % (args.out, args.width, height))
    return 0


if __name__ == "__main__":
    sys.exit(main())
