#!/usr/bin/env python3
import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--lyt", required=True, help="technology file with the DEF layer map")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--black-box", action="append", default=[],
                        help="masters without a layout, left as empty cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths are given in full, so the DEF may lie in any folder.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False

    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    lefdef.macro_layouts = libraries

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELLS WITHOUT A LAYOUT
    # The reader names the cells that it builds for vias VIA_*. Every other
    # master must come from a cell layout or be a listed black box.
    drawn = {cell.name for library in libraries for cell in library.each_cell()}
    used = {layout.cell(index).name for index in top.each_child_cell()}
    missing = []
    for name in sorted(used - drawn):
        if any(fnmatch.fnmatch(name, pattern) for pattern in args.black_box):
            cell = layout.cell(name)
            cell.clear_shapes()
            cell.clear_insts()
        elif not name.startswith("VIA_"):
            missing.append(name)
    if missing:
        print("cells without a layout: " + " ".join(missing), file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"{args.out}: {top.name}, {top.child_instances()} instances, {len(used)} masters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
