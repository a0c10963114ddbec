#!/usr/bin/env python3
import argparse
import csv
import re
import sys

# Kinds in the group's order, each with its pins on the tie (the tie's own
# output, every input of the others, the flop's clock included).
KINDS = {"tie": 1, "inv": 1, "buf2": 1, "buf4": 1, "nand2": 2, "nor2": 2, "and2": 2, "or2": 2, "xor2": 2,
         "ao22": 4, "nand3": 3, "nor3": 3, "and4": 4, "dff": 2}
ORDER = list(KINDS)
SPARE = re.compile(r"^spare_(.+)_(%s)_(\d+)$" % "|".join(KINDS))
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
PIN = re.compile(r"\( (\S+) (\S+) \)")


def section(text, name):
    start = re.search(r"^%s \d+ ;" % name, text, re.MULTILINE)
    end = re.search(r"^END %s" % name, text, re.MULTILINE)
    if not start or not end:
        sys.exit(f"no {name} section")
    return text[start.end():end.start()]


def statements(body):
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("- "):
            yield statement[2:]


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--out", required=True)
parser.add_argument("--used", metavar="ECO=LIST", action="append", default=[],
                    help="an ECO's list of used spares (lane, role, instance, group, kind)")
args = parser.parse_args()

# USED SPARES
# A spare that an ECO used keeps its name, and the list gives its use.
used = {}
for entry in args.used:
    eco, _, path = entry.partition("=")
    if not path:
        sys.exit(f"--used {entry}: give ECO=LIST")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"{path} line {number}: not lane, role, instance, group and kind")
            lane, role, instance = fields[:3]
            used[instance] = f"{eco} lane {lane} {role}"
    if not used:
        sys.exit(f"no used spare in {path}")

with open(args.def_file) as handle:
    text = handle.read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not units:
    sys.exit(f"no distance units in {args.def_file}")
per_um = int(units.group(1))

# SPARES
spares = {}
for statement in statements(section(text, "COMPONENTS")):
    name, master = statement.split()[:2]
    if not name.startswith("spare_"):
        continue
    match = SPARE.match(name)
    if not match:
        sys.exit(f"{name} is named as a spare but has no group and kind")
    place = PLACEMENT.search(statement)
    if not place:
        sys.exit(f"{name} is not placed")
    spares[name] = {
        "instance": name,
        "group": match.group(1),
        "kind": match.group(2),
        "master": master,
        "x_um": f"{int(place.group(1)) / per_um:.3f}",
        "y_um": f"{int(place.group(2)) / per_um:.3f}",
        "orientation": place.group(3),
        "tie_net": "",
        "tied": 0,
    }
if not spares:
    sys.exit(f"no spare cell in {args.def_file}")

# TIES
# Only the connections ahead of the first option count, because a routed
# net's wiring also holds coordinates in parentheses.
for statement in statements(section(text, "NETS")):
    net = statement.split()[0]
    pins = PIN.findall(statement.split(" + ")[0])
    for instance, pin in pins:
        spare = spares.get(instance)
        if spare and net == f"spare_{spare['group']}_tie":
            spare["tie_net"] = net
            spare["tied"] += 1

unknown = sorted(name for name in used if name not in spares)
if unknown:
    sys.exit(f"{len(unknown)} used spares are not in {args.def_file}: {' '.join(unknown[:5])}")
untied = sorted(name for name, spare in spares.items() if name not in used and spare["tied"] < KINDS[spare["kind"]])
if untied:
    sys.exit(f"{len(untied)} free spares lack their group's tie on a pin: {' '.join(untied[:5])}")
still_tied = sorted(name for name in used if spares[name]["tied"] > 0)
if still_tied:
    sys.exit(f"{len(still_tied)} used spares still have a pin on their tie: {' '.join(still_tied[:5])}")
for name, spare in spares.items():
    spare["use"] = used.get(name, "free")

# TABLE
columns = ["instance", "group", "kind", "master", "x_um", "y_um", "orientation", "tie_net", "use"]
order = sorted(spares.values(), key=lambda spare: (spare["group"], ORDER.index(spare["kind"]), spare["instance"]))
with open(args.out, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=columns, extrasaction="ignore")
    writer.writeheader()
    writer.writerows(order)
groups = len({spare["group"] for spare in spares.values()})
print(f"{len(spares)} spares in {groups} groups listed in {args.out}, {len(used)} of them used")
