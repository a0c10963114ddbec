#!/usr/bin/env python3
import re
import sys

path, instance, pin = sys.argv[1], sys.argv[2], sys.argv[3]
onto_tie = "--onto-tie" in sys.argv[4:]
with open(path) as handle:
    text = handle.read()

start = text.find("\nNETS ")
end = text.find("\nEND NETS", start)
if start < 0 or end < 0:
    sys.exit(f"no NETS section in {path}")
nets = re.split(r"(?=\n    - )", text[start:end])

# The spare's pin leaves its tie for the first net that joins logic cells
# alone: no port, spare, scan or clock pin. With --onto-tie, a used spare's
# pin goes the other way, from its net back onto its group's tie.
token = f"( {instance} {pin} )"
tie = next((index for index, net in enumerate(nets) if token in net), None)
if tie is None:
    sys.exit(f"{instance} {pin} is on no net in {path}")

if onto_tie:
    group = re.match(r"spare_(.+)_[a-z0-9]+_\d+$", instance)
    if not group:
        sys.exit(f"{instance} is not named as a spare")
    tie_net = f"\n    - spare_{group.group(1)}_tie "
    target = next((index for index, net in enumerate(nets) if net.startswith(tie_net)), None)
    if target is None or target == tie:
        sys.exit(f"{instance} {pin} is on its tie already, or the tie is missing in {path}")
    nets[tie] = nets[tie].replace(f" {token}", "", 1)
    nets[target] = tie_net.rstrip() + f" {token}" + nets[target][len(tie_net) - 1:]
    with open(path, "w") as handle:
        handle.write(text[:start] + "".join(nets) + text[end:])
    print(f"{instance} {pin} moved back onto spare_{group.group(1)}_tie in {path}")
    sys.exit(0)


def plain_logic(net):
    pins = re.findall(r"\( (\S+) (\S+) \)", net)
    return (len(pins) > 1 and not net.startswith("\n    - spare_")
            and all(owner != "PIN" and not owner.startswith("spare_") and name not in {"SI", "SE", "CLK"}
                    for owner, name in pins))


target = next((index for index, net in enumerate(nets) if net.startswith("\n    - ") and plain_logic(net)), None)
if target is None:
    sys.exit(f"no net of logic cells alone in {path}")

nets[tie] = nets[tie].replace(f" {token}", "", 1)
header = re.match(r"\n    - \S+", nets[target])
nets[target] = header.group(0) + f" {token}" + nets[target][header.end():]
net_name = header.group(0).split()[-1]

with open(path, "w") as handle:
    handle.write(text[:start] + "".join(nets) + text[end:])
print(f"{instance} {pin} moved from its tie to net {net_name} in {path}")
