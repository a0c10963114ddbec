#!/usr/bin/env python3
import argparse
import csv
import json
import os
import sys

MACRO_MW = 2.22
MACRO_CELL = "fakeram_256x64"
KERNEL_CUT = 0.05


def logic_power(run):
    table = os.path.join(run, "power", "instances.tsv")
    with open(os.path.join(run, "report.json")) as handle:
        figures = json.load(handle)["figures"]
    if "power_mw" not in figures:
        raise ValueError(f"no power_mw in {run}/report.json")
    total = 0.0
    macros = 0
    with open(table) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if rows.fieldnames is None or "total_w" not in rows.fieldnames or "cell" not in rows.fieldnames:
            raise ValueError(f"{table} has no cell and total_w columns")
        for row in rows:
            total += float(row["total_w"])
            macros += row["cell"] == MACRO_CELL
    return 1e3 * total, macros, figures["power_mw"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--own", action="append", default=[], metavar="LEVEL=RUN:MAX_MW",
                        help="the level's own power, logic and assumed macro power, at most MAX_MW")
    parser.add_argument("--kernel", action="append", default=[], metavar="LEVEL=RUN:REFERENCE_MW",
                        help="logic power in the kernel window a twentieth or more below REFERENCE_MW")
    arguments = parser.parse_args()
    if not arguments.own and not arguments.kernel:
        parser.error("nothing to check")
    failures = 0

    # OWN POWER
    for item in arguments.own:
        level, rest = item.split("=", 1)
        run, limit = rest.rsplit(":", 1)
        logic, macros, _ = logic_power(run)
        own = logic + MACRO_MW * macros
        ok = own <= float(limit)
        failures += not ok
        print(f"{'pass' if ok else 'FAIL'}  own power of {level}: {own:.2f} mW ({logic:.2f} mW logic and "
              f"{macros} macros at {MACRO_MW} mW, limit {float(limit):.1f} mW), {run}")

    # KERNEL WINDOW
    for item in arguments.kernel:
        level, rest = item.split("=", 1)
        run, reference = rest.rsplit(":", 1)
        logic, _, _ = logic_power(run)
        limit = (1.0 - KERNEL_CUT) * float(reference)
        ok = logic <= limit
        failures += not ok
        print(f"{'pass' if ok else 'FAIL'}  kernel-window logic power of {level}: {logic:.2f} mW, "
              f"{100.0 * (1.0 - logic / float(reference)):.1f}% below {float(reference):.2f} mW "
              f"(limit {limit:.2f} mW), {run}")

    print("all checks passed" if failures == 0 else f"{failures} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  power check: {error}")
        sys.exit(1)
