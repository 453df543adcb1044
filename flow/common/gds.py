#!/usr/bin/env python3
# ============================================================================
# gds.py  GDS of a routed DEF with the kit's cell layouts
# ============================================================================

import argparse
import glob
import os
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs beyond the kit's cells")
    parser.add_argument("--gds", nargs="*", default=[], help="macro layouts beyond the kit's cells")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that may have no layout")
    return parser.parse_args()


def main():
    args = arguments()

    # The reader takes relative LEF and layout paths from the DEF's folder,
    # so every path is made absolute first.
    args.lef = [os.path.abspath(path) for path in args.lef]
    args.gds = [os.path.abspath(path) for path in args.gds]

    # Layer map and reader settings of the platform's technology file
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")] + sorted(
        glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + args.lef
    config.read_lef_with_def = False

    # The kit's cell layouts stand in for the LEF views, and every cell stays
    # an instance of its own layout.
    config.macro_layout_files = sorted(glob.glob(os.path.join(PLATFORM, "gds", "asap7sc7p5t_28_*_220121a.gds"))) + args.gds
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF holds no cell {args.top}")

    # Each cell placed in the DEF must have come with a layout.
    empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                    if layout.cell(instance.cell_index).is_empty()})
    empty = [name for name in empty if not any(name.startswith(prefix) for prefix in args.allow_empty)]
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout: {', '.join(empty[:10])}")

    # Pin shapes are also drawn as metal, so that a parent's wires that end
    # on them join metal on every reader.
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == PIN_DATATYPE:
            drawn = layout.layer(info.layer, DRAWN_DATATYPE)
            top.shapes(drawn).insert(top.shapes(index))

    # No time stamps, so that the same DEF always gives the same bytes, and a
    # record made on a GDS still matches it after the file is written again.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.gds_file, options)
    print(f"gds: {args.gds_file} with {top.child_instances()} instances of "
          f"{len(list(top.each_child_cell()))} cells")


if __name__ == "__main__":
    main()
