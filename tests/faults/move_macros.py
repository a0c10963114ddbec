#!/usr/bin/env python3
import re
import sys

path, pattern, distance = sys.argv[1], re.compile(sys.argv[2]), int(sys.argv[3])
placed = re.compile(r"^(\s*- (\S+) \S+ \+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)( \) \w+ ;.*)$")
with open(path) as handle:
    lines = handle.readlines()

moved = []
for index, line in enumerate(lines):
    match = placed.match(line)
    if match and pattern.search(match.group(2)):
        lines[index] = f"{match.group(1)}{int(match.group(3)) - distance}{match.group(4)}\n"
        moved.append(match.group(2))

if not moved:
    sys.exit(f"no component matches {pattern.pattern} in {path}")
with open(path, "w") as handle:
    handle.writelines(lines)
print(f"moved down by {distance} DEF units in {path}: {' '.join(moved)}")
