#!/usr/bin/env python3
import argparse
import re
import sys


def read_nets(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"no NETS section in {path}")
    nets = {}
    for block in text[start:end].split(";\n")[1:]:
        match = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if not match:
            continue
        body = block[match.end():]
        head, _, wiring = body.partition("+")
        pins = " ".join(sorted(re.findall(r"\( \S+ \S+ \)", head)))
        nets[match.group(1)] = (pins, " ".join(wiring.split()))
    if not nets:
        sys.exit(f"no nets read from {path}")
    return nets


parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("final")
parser.add_argument("--out", required=True)
parser.add_argument("--fail-on-rewired", action="store_true",
                    help="fail if a net with the same pins has new wires")
arguments = parser.parse_args()

start = read_nets(arguments.start)
final = read_nets(arguments.final)
repinned = sorted(name for name in final if name not in start or start[name][0] != final[name][0])
rewired = sorted(name for name in final if name in start and start[name][0] == final[name][0]
                 and start[name][1] != final[name][1])
removed = sorted(name for name in start if name not in final)
with open(arguments.out, "w") as out:
    for kind, names in (("new or with changed pins", repinned), ("same pins, new wires", rewired),
                        ("removed", removed)):
        for name in names:
            out.write(f"{kind}\t{name}\n")
print(f"nets rerouted: {len(repinned) + len(rewired)} ({len(repinned)} new or with changed pins, "
      f"{len(rewired)} with the same pins and new wires), {len(removed)} removed; see {arguments.out}")
if arguments.fail_on_rewired and rewired:
    sys.exit(f"FAIL  {len(rewired)} nets that the patch does not touch have new wires, "
             f"the first {rewired[0]}")

