#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(?:R|L|SL))\s+(\\\S+|\S+)\s*\((.*)$")
PIN = re.compile(r"\.([A-Za-z0-9_]+)\(([^()]*)\)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")


def gates(path):
    found = {}
    cells = 0
    current = None
    pins = []
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = INSTANCE.match(line)
                if not match or PHYSICAL.match(match.group(1)):
                    continue
                current = match.groups()[:2]
                pins = []
                line = match.group(3)
            pins.extend(PIN.findall(line))
            if line.rstrip().endswith(");"):
                cells += 1
                cell, name = current
                nets = {}
                for pin, net in pins:
                    net = net.strip()
                    if pin in OUTPUTS or not net or net.startswith("1'b"):
                        continue
                    nets.setdefault(net, []).append(pin)
                shared = {net: pins_ for net, pins_ in nets.items() if len(pins_) > 1}
                if shared:
                    found[name.lstrip("\\")] = (cell, shared)
                current = None
    if cells == 0:
        sys.exit(f"no standard cell found in {path}")
    return found, cells


def origin(name, in_synthesis):
    if name.startswith("spare_"):
        return "spare"
    if name in in_synthesis:
        return "mapping"
    if re.match(r"^(rebuffer|remap|split|load_slew|max_length|wire|gate|clone|hold|input|output)", name):
        return "repair"
    return "layout"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="LEVEL=SYNTH,FINAL")
    parser.add_argument("--list", metavar="FILE", help="names of the logic gates found, spares left out")
    arguments = parser.parse_args()
    listed = []
    for item in arguments.level:
        level, files = item.split("=", 1)
        synth, final = files.split(",")
        in_synthesis, _ = gates(synth)
        in_final, cells = gates(final)
        print(f"{level}: {len(in_final)} of {cells} cells in {final} have two inputs on one net "
              f"({len(in_synthesis)} in {synth})")
        counts = {}
        for name in sorted(in_final):
            cell, shared = in_final[name]
            kind = origin(name, in_synthesis)
            counts[kind] = counts.get(kind, 0) + 1
            if kind != "spare":
                listed.append(name)
            nets = "; ".join(f"{'+'.join(pins)} on {net}" for net, pins in shared.items())
            print(f"  {kind:8s} {cell:22s} {name}  {nets}")
        print(f"{level} by origin: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write("\n".join(listed) + "\n")


if __name__ == "__main__":
    main()
