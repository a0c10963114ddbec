#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import struct
import zlib

import klayout.db as db
import klayout.lay as lay

# LAYERS
# Drawn bottom up. The M8 and M9 supply mesh would cover everything and is
# left out, as are the device layers below M1.
ROUTING = [
    ("M1", 19, "#34495e"),
    ("M2", 20, "#2e6fbf"),
    ("M3", 30, "#2a9d5c"),
    ("M4", 40, "#c9b037"),
    ("M5", 50, "#d9822b"),
    ("M6", 60, "#b8336a"),
    ("M7", 70, "#7b68c8"),
]
MACRO_OUTLINE = (1000, 0)
KEEP_OUT = (1001, 0)
BLOCK_OUTLINE = (1002, 0)
MARKED = (1003, 0)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        origin = (0.0, 0.0)
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    origin = (0.0, 0.0)
                elif macro and words[:1] == ["ORIGIN"]:
                    origin = (float(words[1]), float(words[2]))
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (-origin[0], -origin[1], float(words[1]), float(words[3]))
    return sizes


def def_outline(path):
    """Die area and blockage rectangles of a DEF in microns, one per place."""
    rectangles = set()
    die = None
    units = None
    inside = False
    rectangle = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = tuple(int(value) for value in rectangle.search("RECT " + line[7:]).groups())
            elif line.startswith("BLOCKAGES"):
                inside = True
            elif inside and line.startswith("END BLOCKAGES"):
                break
            elif inside:
                match = rectangle.search(line)
                if match:
                    rectangles.add(tuple(int(value) for value in match.groups()))
    if units is None or die is None:
        raise SystemExit(f"{path}: no UNITS DISTANCE MICRONS or DIEAREA line")
    microns = [tuple(value / units for value in corners) for corners in sorted(rectangles)]
    return tuple(value / units for value in die), microns


def def_components(path, pattern):
    """Instances of a DEF whose names match the pattern: name, master and lower left in microns."""
    found = []
    units = None
    inside = False
    name_match = re.compile(pattern)
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif inside and line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match and name_match.search(match.group(1)):
                    found.append((match.group(1), match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
    if units is None:
        raise SystemExit(f"{path}: no UNITS DISTANCE MICRONS line")
    return found


def add_text_chunk(png, key, text):
    """Put a tEXt chunk after the header of a PNG file."""
    with open(png, "rb") as stream:
        data = stream.read()
    header_end = 8 + 4 + 4 + 13 + 4
    body = key.encode("latin-1") + b"\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    with open(png, "wb") as stream:
        stream.write(data[:header_end] + chunk + data[header_end:])


def layer_node(source, fill, frame, dither, width=1, name=None):
    node = lay.LayerPropertiesNode()
    node.source = source
    if name:
        node.name = name
    node.fill_color = int(fill[1:], 16) if fill else 0
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = dither
    node.width = width
    return node


def main():
    parser = argparse.ArgumentParser(description="PNG of a routed GDS with its black-box macros outlined.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF with the outlines of empty cells")
    parser.add_argument("--def", dest="def_file", help="DEF whose blockages are drawn as keep-outs")
    parser.add_argument("--block", action="append", default=[], help="cell whose outline is drawn")
    parser.add_argument("--report", help="sign-off report that must list the GDS among its inputs")
    parser.add_argument("--layers", help="routing layers drawn, with commas between them (default M1 to M7)")
    parser.add_argument("--mark", help="regular expression: the DEF's instances whose outlines are drawn")
    parser.add_argument("--mark-list", help="an ECO's list of used spares (lane, role, instance, group, kind)")
    parser.add_argument("--mark-lane", help="with --mark-list, the lane whose spares are drawn")
    parser.add_argument("--window", help="x1,y1,x2,y2 in microns: the part of the die that is drawn")
    parser.add_argument("--width", type=int, default=800, help="image width in pixels")
    parser.add_argument("--oversampling", type=int, default=3)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    digest = sha256(args.gds)
    if args.report:
        with open(args.report) as stream:
            report = json.load(stream)
        recorded = report.get("inputs", {}).get(args.gds)
        if recorded != digest:
            raise SystemExit(f"{args.gds} is not the GDS that {args.report} records (sha256 {recorded})")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.cell)
    if top is None:
        raise SystemExit(f"{args.gds} has no cell {args.cell}")

    # Black boxes are empty cells in the GDS, so their outline is drawn from the LEF.
    sizes = lef_sizes(args.lef)
    macro_layer = layout.layer(*MACRO_OUTLINE)
    outlined = []
    for cell in layout.each_cell():
        if not cell.is_empty() or cell.cell_index() == top.cell_index():
            continue
        if cell.name not in sizes:
            raise SystemExit(f"{cell.name} is empty in {args.gds} and no LEF gives its outline")
        left, bottom, width, height = sizes[cell.name]
        cell.shapes(macro_layer).insert(db.DBox(left, bottom, left + width, bottom + height))
        outlined.append(cell.name)

    block_layer = layout.layer(*BLOCK_OUTLINE)
    for name in args.block:
        block = layout.cell(name)
        if block is None:
            raise SystemExit(f"{args.gds} has no cell {name}")
        block.shapes(block_layer).insert(block.dbbox())

    die, keep_outs = def_outline(args.def_file) if args.def_file else (None, [])
    keep_out_layer = layout.layer(*KEEP_OUT)
    for box in keep_outs:
        top.shapes(keep_out_layer).insert(db.DBox(*box))

    marked = []
    if args.mark_list:
        names = []
        with open(args.mark_list) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    raise SystemExit(f"unreadable line in {args.mark_list}: {line!r}")
                if args.mark_lane is None or fields[0] == args.mark_lane:
                    names.append(re.escape(fields[2]))
        if not names:
            raise SystemExit(f"no spare of lane {args.mark_lane} in {args.mark_list}")
        args.mark = "^(%s)$" % "|".join(names)
    if args.mark:
        if not args.def_file:
            raise SystemExit("--mark needs --def")
        marked_layer = layout.layer(*MARKED)
        for name, master, x, y in def_components(args.def_file, args.mark):
            if master not in sizes:
                raise SystemExit(f"no LEF gives the outline of {master} ({name})")
            _, _, width, height = sizes[master]
            top.shapes(marked_layer).insert(db.DBox(x, y, x + width, y + height))
            marked.append(name)
        if not marked:
            raise SystemExit(f"no instance of {args.def_file} matches {args.mark}")

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("drawing-workers", "1")
    view.show_layout(layout, False)
    view.clear_layers()
    drawn = args.layers.split(",") if args.layers else [name for name, _, _ in ROUTING]
    unknown = set(drawn) - {name for name, _, _ in ROUTING}
    if unknown:
        raise SystemExit(f"no routing layer {', '.join(sorted(unknown))}")
    for name, number, color in ROUTING:
        if name not in drawn:
            continue
        view.insert_layer(view.end_layers(), layer_node(f"{number}/0", color, color, 0, name=name))
    view.insert_layer(view.end_layers(), layer_node("%d/%d" % BLOCK_OUTLINE, None, "#ffffff", 1, 2, "blocks"))
    view.insert_layer(view.end_layers(), layer_node("%d/%d" % MACRO_OUTLINE, None, "#ffffff", 1, 2, "macros"))
    view.insert_layer(view.end_layers(), layer_node("%d/%d" % KEEP_OUT, "#ff3030", "#ff3030", 1, 2, "keep-out"))
    view.insert_layer(view.end_layers(), layer_node("%d/%d" % MARKED, None, "#ffffff", 1, 3, "marked"))
    view.select_cell(top.cell_index(), 0)
    view.max_hier()

    if args.window:
        box = db.DBox(*(float(value) for value in args.window.split(",")))
    else:
        box = db.DBox(*die) if die else top.dbbox()
    height = round(args.width * box.height() / box.width())
    view.save_image_with_options(args.out, args.width, height, 0, args.oversampling, 0, box, False)
    add_text_chunk(args.out, "Source", f"{args.gds} sha256 {digest} cell {args.cell}")

    print(f"rendered {args.gds} (sha256 {digest}), cell {args.cell}, {box.width():.3f} x {box.height():.3f} um")
    if args.report:
        print(f"the GDS read by the sign-off run of {args.report} (verdict {report.get('verdict')})")
    print(f"outlined from LEF: {', '.join(sorted(outlined)) or 'none'}; keep-outs from DEF: {len(keep_outs)}")
    if args.mark:
        print(f"marked: {len(marked)} instances matching {args.mark}")
    print(f"wrote {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
