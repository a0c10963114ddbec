#!/usr/bin/env python3
"""Compare two layout views of one macro, pin by pin.

The ECO's database is read from DEF, which lists the supply pins first, so
its view writes the same pins in another order. Each PIN block is compared
by name, and all outside them line by line. Exit 1 on any difference.
"""
import re
import sys

PIN = re.compile(r"\n  PIN (\S+)\n(.*?)\n  END \1", re.S)


def read(path):
    text = open(path).read()
    pins = PIN.findall(text)
    if not pins:
        sys.exit(f"FAIL  no PIN blocks in {path}")
    names = [name for name, _ in pins]
    if len(set(names)) != len(names):
        sys.exit(f"FAIL  a pin is written twice in {path}")
    return dict(pins), names, PIN.sub("", text)


if len(sys.argv) != 3:
    sys.exit("usage: compare_lef.py START.lef ECO.lef")
start_pins, start_order, start_rest = read(sys.argv[1])
eco_pins, eco_order, eco_rest = read(sys.argv[2])
differ = sorted(name for name in set(start_pins) | set(eco_pins) if start_pins.get(name) != eco_pins.get(name))
if differ or start_rest != eco_rest:
    where = f"pins {', '.join(differ[:5])}" if differ else "outside the pins"
    sys.exit(f"FAIL  the layout view differs from release 2.0's: {where}")
order = "in the same order" if start_order == eco_order else "in another order"
print(f"equal to release 2.0's layout view: {len(eco_pins)} pins, {order}")
