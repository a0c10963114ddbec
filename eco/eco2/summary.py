#!/usr/bin/env python3
"""Per-lane figures of ECO 2 from the ECO stage's reports, as RST tables."""
import argparse
import collections
import re
import sys

KINDS = ["tie", "tiehi", "inv", "buf2", "buf4", "nand2", "nor2", "and2", "or2", "xor2", "ao22", "nand3", "nor3",
         "and4", "dff"]
SPARE = re.compile(r"^spare_(.+)_(%s)_\d+$" % "|".join(KINDS))

parser = argparse.ArgumentParser()
parser.add_argument("--spares", required=True, help="the ECO's list of used spares")
parser.add_argument("--wires", required=True, help="each changed net's routed length")
parser.add_argument("--def", dest="def_file", required=True, help="the ECO'd DEF")
parser.add_argument("--log", required=True, help="the last session's log, with the slack lines")
parser.add_argument("--start-log", required=True, help="the first session's log, with the slack before the fix")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# USED SPARES
roles = collections.defaultdict(list)
for line in open(arguments.spares):
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 5:
        sys.exit(f"summary: unreadable line in {arguments.spares}: {line!r}")
    lane, role, instance, group, kind = fields
    roles[int(lane)].append((role, instance, group, kind))
if sorted(roles) != [0, 1, 2, 3]:
    sys.exit(f"summary: {arguments.spares} does not cover lanes 0 to 3")
used = {instance for entries in roles.values() for _, instance, _, _ in entries}

# SPARES IN THE LAYOUT
text = open(arguments.def_file).read()
groups = collections.defaultdict(collections.Counter)
for name in re.findall(r"^\s+- (spare_\S+) ", text, re.M):
    match = SPARE.match(name)
    if match and name not in used:
        groups[match.group(1)][match.group(2)] += 1
if not groups:
    sys.exit(f"summary: no spare in {arguments.def_file}")

# WIRES
lengths = {}
for line in open(arguments.wires):
    name, length = line.split()
    lengths[name] = float(length)


def lane_of(net):
    match = re.match(r"eco2_lane(\d)_", net)
    return int(match.group(1)) if match else None


# SLACK
def slacks(path, pattern):
    found = {}
    for line in open(path):
        match = re.search(pattern, line)
        if match:
            found[(int(match.group(1)), match.group(2))] = float(match.group(3))
    return found


before = slacks(arguments.start_log, r"before the fix, lane (\d) result register (\S+) +worst setup slack +(\S+) ps")
after = slacks(arguments.log, r"eco2: lane (\d) result register (\S+) +worst setup slack +(\S+) ps")
if len(before) < 4 or len(after) < 4:
    sys.exit("summary: slack lines missing from the logs")

# TABLES
rows = []
for lane in range(4):
    entries = roles[lane]
    by_group = collections.Counter(group for _, _, group, _ in entries)
    new_nets = [net for net in lengths if lane_of(net) == lane]
    longest = max(new_nets, key=lambda net: lengths[net])
    rows.append([str(lane), str(len(entries)),
                 ", ".join(f"{group} {count}" for group, count in by_group.most_common()),
                 f"{lengths[longest]:.1f} ({longest})",
                 f"{before[(lane, 'D')]:.1f}", f"{after[(lane, 'D')]:.1f}", f"{after[(lane, 'SE')]:.1f}"])
shared = [(role, instance, group, kind) for entries in roles.values() for role, instance, group, kind in entries
          if role in ("run", "high", "scan_n", "tap")]
cut = [net for net in lengths if not net.startswith("eco2_")]


def table(header, body):
    widths = [max(len(row[index]) for row in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    return "\n".join(lines + [rule])


free = collections.Counter()
for counts in groups.values():
    free.update(counts)
with open(arguments.out, "w") as out:
    out.write(table(["Lane", "Spares", "Groups", "Longest new wire (um)", "D before", "D after", "SE after"], rows))
    out.write("\n\n")
    out.write(f"{len(used)} spares used, {len(lengths)} nets routed, {len(cut)} of them nets of the start "
              f"database (cut from a tie or from logic), the longest {max(lengths.values()):.1f} um.\n\n")
    out.write(table(["Kind", "Free after ECO 2"], [[kind, str(free[kind])] for kind in KINDS if free[kind]]))
    out.write("\n")
print(f"summary: {len(used)} spares, {len(lengths)} nets, written to {arguments.out}")
