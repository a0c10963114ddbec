#!/usr/bin/env python3
"""Draw one lane's used spares and the wires of the nets on them, from a routed DEF."""
import argparse
import re
import subprocess
import sys

COLOURS = {"M1": "#9e9e9e", "M2": "#1f77b4", "M3": "#2ca02c", "M4": "#d62728", "M5": "#9467bd", "M6": "#ff7f0e"}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--spares", required=True, help="an ECO's list of used spares (lane, role, instance, group, kind)")
parser.add_argument("--lane", required=True)
parser.add_argument("--mark", default=r"u_lane{lane}\.u_alu\.result\[", help="cells outlined beside the spares")
parser.add_argument("--width", type=int, default=700)
parser.add_argument("--out", required=True)
args = parser.parse_args()

spares = set()
for line in open(args.spares):
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 5:
        sys.exit(f"unreadable line in {args.spares}: {line!r}")
    if fields[0] == args.lane:
        spares.add(fields[2])
if not spares:
    sys.exit(f"no spare of lane {args.lane} in {args.spares}")

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

# CELLS
mark = re.compile(args.mark.format(lane=args.lane))
boxes = []
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
for match in re.finditer(r"^\s+- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", components, re.M):
    name = match.group(1).replace("\\", "")
    if name in spares:
        boxes.append(("spare", int(match.group(3)) / units, int(match.group(4)) / units))
    elif mark.search(name):
        boxes.append(("mark", int(match.group(3)) / units, int(match.group(4)) / units))
if sum(1 for kind, _, _ in boxes if kind == "spare") != len(spares):
    sys.exit(f"not every spare of lane {args.lane} is placed in {args.def_file}")

# WIRES
# Every net with a pin on one of the lane's spares, drawn segment by segment.
segments = []
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
for block in nets.split(";\n"):
    head = block.split("+ ROUTED", 1)
    owners = set(re.findall(r"\( (\S+) \S+ \)", head[0]))
    if not owners & spares or len(head) < 2:
        continue
    for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d)(?: \d+)? ((?:\( [-\d*]+ [-\d*]+(?: \d+)? \) ?)+)", head[1]):
        previous = None
        for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
            x = previous[0] if x == "*" else int(x) / units
            y = previous[1] if y == "*" else int(y) / units
            if previous is not None:
                segments.append((layer, previous, (x, y)))
            previous = (x, y)
if not segments:
    sys.exit(f"no wires on the spares of lane {args.lane}")

# WINDOW
xs = [x for _, x, _ in boxes] + [point[0] for _, a, b in segments for point in (a, b)]
ys = [y for _, _, y in boxes] + [point[1] for _, a, b in segments for point in (a, b)]
x0, x1, y0, y1 = min(xs) - 3, max(xs) + 3, min(ys) - 3, max(ys) + 3
scale = args.width / (x1 - x0)
height = int((y1 - y0) * scale)


def point(x, y):
    return f"{(x - x0) * scale:.1f},{(y1 - y) * scale:.1f}"


# DRAWING
# ImageMagick's own drawing primitives, one line a segment and one outline a
# cell: spares white, the marked cells gold.
lines = ["fill none", "stroke-width 1.6"]
for layer, a, b in segments:
    lines.append(f"stroke '{COLOURS.get(layer, '#ffffff')}' line {point(*a)} {point(*b)}")
lines.append("stroke-width 1.5")
for kind, x, y in boxes:
    colour = "#ffffff" if kind == "spare" else "#ffd700"
    lines.append(f"stroke '{colour}' rectangle {point(x, y + 0.27)} {point(x + 0.4, y)}")
subprocess.run(["convert", "-size", f"{args.width}x{height}", "xc:#101018", "-draw", "\n".join(lines), "+dither",
                "-colors", "64", "-define", "png:exclude-chunks=date,time", args.out], check=True)
print(f"lane {args.lane}: {len(spares)} spares, {len(segments)} wire segments, window {x0:.1f} {y0:.1f} "
      f"{x1:.1f} {y1:.1f} um, written to {args.out}")
