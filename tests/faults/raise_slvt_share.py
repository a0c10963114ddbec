#!/usr/bin/env python3
import re
import sys

path = sys.argv[1]
instance = re.compile(r"^(\s*(?!TAPCELL|FILLER|DECAP)[A-Za-z][A-Za-z0-9_]*_ASAP7_75t_)(R|L|SL)(\s+\S+\s*\()")
with open(path) as handle:
    lines = handle.readlines()

cells = 0
moved = 0
for index, line in enumerate(lines):
    match = instance.match(line)
    if not match:
        continue
    if cells % 2 == 0 and match.group(2) != "SL":
        lines[index] = match.group(1) + "SL" + line[match.end(2):]
        moved += 1
    cells += 1

if moved == 0:
    sys.exit(f"no cell moved in {path}")
with open(path, "w") as handle:
    handle.writelines(lines)
print(f"{moved} of {cells} cells of {path} moved to SLVT")
