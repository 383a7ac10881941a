#!/usr/bin/env python3
"""GDS of the routed block"""

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--black-box", default="fake(ram|regfile)_.*",
                        help="cells that have no layout and stay empty")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lef_dir = os.path.join(platform, "lef")
    technology_lef = os.path.join(lef_dir, "asap7_tech_1x_201209.lef")
    cell_lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    macro_lefs = [os.path.join(lef_dir, name + ".lef") for name in ("fakeregfile_128x64", "fakeram_256x64")]
    cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))

    # Read the DEF with the platform's layer map
    # The LEF paths in the technology file count from the DEF's folder, so they are given in full here.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [technology_lef] + cell_lefs + macro_lefs
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef
    layout = db.Layout()
    print("gds: reading %s" % args.def_file)
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print("gds: the DEF holds no cell %s" % args.top)
        return 1

    # Replace the abstracts by the cells' layouts
    # Vias made from the DEF stay, every other cell is emptied and then filled from the kit's GDS.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cell_gds:
        print("gds: merging %s" % path)
        layout.read(path)

    # Keep only what the block uses
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)

    # Check for cells without layout
    black_box = re.compile(args.black_box)
    errors = 0
    boxes = set()
    for cell in result.each_cell():
        if cell.cell_index() == result_top.cell_index() or not cell.is_empty():
            continue
        if black_box.fullmatch(cell.name):
            boxes.add(cell.name)
        else:
            print("gds: cell %s has no layout" % cell.name)
            errors += 1
    for name in sorted(boxes):
        print("gds: %s stays a black box" % name)

    result.write(args.out)
    print("gds: wrote %s, %d cells" % (args.out, result.cells()))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
