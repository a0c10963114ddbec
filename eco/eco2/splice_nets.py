#!/usr/bin/env python3
"""Splice the changed nets' wiring into the patched DEF.

The patched DEF holds every net with its start wiring except the changed
nets, which have none. The routed DEF comes from the scratch session in
which only the changed nets were routed. Each changed net's entry in the
patched DEF is replaced by its routed entry; every other line stays as it
is. The run stops if a changed net is missing, unrouted, or connects other
pins in the two files.
"""
import argparse
import re
import sys


def nets_section(lines, path):
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    except StopIteration:
        sys.exit(f"splice: no NETS section in {path}")
    return start, end


def entries(lines, start, end, path):
    """Net name -> (first line, line after the last) of its entry."""
    found = {}
    i = start + 1
    while i < end:
        match = re.match(r"\s*- (\S+)", lines[i])
        if not match:
            sys.exit(f"splice: line {i + 1} of {path} does not start a net: {lines[i][:80]}")
        first = i
        while not lines[i].rstrip().endswith(";"):
            i += 1
            if i >= end:
                sys.exit(f"splice: the entry of {match.group(1)} in {path} has no end")
        i += 1
        found[match.group(1)] = (first, i)
    return found


def pins(block):
    head = " ".join(block).split("+", 1)[0]
    return sorted(re.findall(r"\( \S+ \S+ \)", head))


parser = argparse.ArgumentParser()
parser.add_argument("patched")
parser.add_argument("routed")
parser.add_argument("changed")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

patched = open(arguments.patched).read().split("\n")
routed = open(arguments.routed).read().split("\n")
changed = [name for name in open(arguments.changed).read().split() if name]
if not changed:
    sys.exit(f"splice: no changed nets in {arguments.changed}")

patched_start, patched_end = nets_section(patched, arguments.patched)
routed_start, routed_end = nets_section(routed, arguments.routed)
patched_nets = entries(patched, patched_start, patched_end, arguments.patched)
routed_nets = entries(routed, routed_start, routed_end, arguments.routed)

replacement = {}
for name in changed:
    if name not in patched_nets:
        sys.exit(f"splice: changed net {name} is not in {arguments.patched}")
    if name not in routed_nets:
        sys.exit(f"splice: changed net {name} is not in {arguments.routed}")
    first, last = patched_nets[name]
    old = patched[first:last]
    if any("+ ROUTED" in line for line in old):
        sys.exit(f"splice: changed net {name} still has wiring in {arguments.patched}")
    first, last = routed_nets[name]
    new = routed[first:last]
    if not any("+ ROUTED" in line for line in new):
        sys.exit(f"splice: changed net {name} has no wiring in {arguments.routed}")
    if pins(old) != pins(new):
        sys.exit(f"splice: changed net {name} connects other pins in the two files")
    replacement[patched_nets[name][0]] = (patched_nets[name][1], new)

out = []
i = 0
while i < len(patched):
    if i in replacement:
        end, new = replacement[i]
        out.extend(new)
        i = end
    else:
        out.append(patched[i])
        i += 1
with open(arguments.out, "w") as handle:
    handle.write("\n".join(out))
print(f"splice: {len(replacement)} changed nets spliced into {arguments.out}; "
      f"{len(patched_nets) - len(replacement)} nets keep their lines")
