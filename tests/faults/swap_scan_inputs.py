#!/usr/bin/env python3
import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()

nets = text.find("\nNETS ")
if nets < 0:
    sys.exit(f"no NETS section in {path}")
pins = list(re.finditer(r"\( (\S+) SI \)", text[nets:]))
if len(pins) < 2 or pins[0].group(1) == pins[1].group(1):
    sys.exit(f"fewer than two scan inputs in the nets of {path}")

first, second = pins[0], pins[1]
start_first, end_first = nets + first.start(1), nets + first.end(1)
start_second, end_second = nets + second.start(1), nets + second.end(1)
text = (text[:start_first] + second.group(1) + text[end_first:start_second] + first.group(1)
        + text[end_second:])
with open(path, "w") as handle:
    handle.write(text)
print(f"scan inputs of {first.group(1)} and {second.group(1)} swapped in {path}")
