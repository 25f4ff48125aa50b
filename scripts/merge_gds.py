#!/usr/bin/env python3
# ===========================================================================
# merge_gds.py      layout GDS from a DEF and its cells' layouts
# ===========================================================================
"""Stream a routed DEF to GDS with KLayout, with the cells' own layouts in place of their LEF views."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology names its LEF files relative to the DEF's folder, so
    # they are given in full here, and so is its layer map.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Every placed cell must have taken a layout; a LEF view left in place
    # would pass for metal and vias that are not there.
    empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                    if layout.cell(instance.cell_index).is_empty()})
    if empty:
        print(f"merge_gds: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}", file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"merge_gds: {top.name} with {top.child_instances()} instances written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
