#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys

import klayout.db as db


def merge_block(layout, name, path, libraries, black_boxes):
    """Fill the block's cell with the layout of its own GDS.

    Library cells and black boxes are shared with the top by name, so the
    block's instances of them land on the same cells. Its other cells (the
    vias of its own DEF) get the block's name in front, since the top's DEF
    may hold vias of the same name with other cut arrays.
    """
    source = db.Layout()
    source.read(path)
    source_top = source.cell(name)
    if source_top is None:
        raise SystemExit(f"{path} has no cell {name}")

    layer_map = {}
    for index in source.layer_indexes():
        info = source.get_info(index)
        layer_map[index] = layout.layer(info.layer, info.datatype)

    shared = {cell.name for library in libraries for cell in library.each_cell()}
    cell_map = {}

    def target_cell(source_cell):
        if source_cell.cell_index() in cell_map:
            return cell_map[source_cell.cell_index()]
        cell_name = source_cell.name
        if cell_name in shared or any(fnmatch.fnmatch(cell_name, pattern) for pattern in black_boxes):
            found = layout.cell(cell_name)
            if found is None:
                found = layout.create_cell(cell_name)
                copy_cell(source_cell, found)
        else:
            found = layout.create_cell(f"{name}_{cell_name}")
            copy_cell(source_cell, found)
        cell_map[source_cell.cell_index()] = found
        return found

    def copy_cell(source_cell, cell):
        for index, target_layer in layer_map.items():
            cell.shapes(target_layer).insert(source_cell.shapes(index))
        for instance in source_cell.each_inst():
            child = target_cell(source.cell(instance.cell_index))
            array = instance.cell_inst.dup()
            array.cell_index = child.cell_index()
            cell.insert(array)

    block = layout.cell(name)
    block.clear_shapes()
    block.clear_insts()
    copy_cell(source_top, block)
    print(f"block {name} from {path}: {len(cell_map)} cells")


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--lyt", required=True, help="technology file with the DEF layer map")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--black-box", action="append", default=[],
                        help="masters without a layout, left as empty cells")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                        help="hardened block whose own GDS replaces its abstract")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The reader takes a relative LEF path from the DEF's folder, and a macro
    # whose LEF it misses is placed without its outline, so a mirrored copy
    # lands off its place. Every path is made absolute.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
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
    # master must come from a cell layout, a block or be a listed black box.
    drawn = {cell.name for library in libraries for cell in library.each_cell()}
    blocks = dict(entry.split("=", 1) for entry in args.block)
    used = {layout.cell(index).name for index in top.each_child_cell()}
    missing = []
    for name in sorted(used - drawn - set(blocks)):
        if any(fnmatch.fnmatch(name, pattern) for pattern in args.black_box):
            cell = layout.cell(name)
            cell.clear_shapes()
            cell.clear_insts()
        elif not name.startswith("VIA_"):
            missing.append(name)
    if missing:
        print("cells without a layout: " + " ".join(missing), file=sys.stderr)
        return 1

    for name, path in blocks.items():
        if name not in used:
            print(f"block {name} is not placed in {top.name}", file=sys.stderr)
            return 1
        merge_block(layout, name, path, libraries, args.black_box)

    # Without timestamps the same database streams to the same bytes.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"{args.out}: {top.name}, {top.child_instances()} instances, {len(used)} masters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
