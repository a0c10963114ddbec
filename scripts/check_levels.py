#!/usr/bin/env python3
import argparse
import json
import re
import sys

SLVT_LIMIT_PCT = 32.0
IR_LIMIT_PCT = 3.0
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def flavor_counts(netlist):
    counts = {"R": 0, "L": 0, "SL": 0}
    instance = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(R|L|SL))\s+\S+\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = instance.match(line)
            if not match or PHYSICAL_ONLY.match(match.group(1)):
                continue
            counts[match.group(2)] += 1
    if sum(counts.values()) == 0:
        raise ValueError(f"no standard cell found in {netlist}")
    return counts


def ir_drop(report):
    with open(report) as handle:
        figures = json.load(handle)["figures"]
    if "ir_drop_pct" not in figures:
        raise ValueError(f"no ir_drop_pct in {report}")
    return float(figures["ir_drop_pct"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=FILE")
    arguments = parser.parse_args()
    failures = 0

    # SLVT SHARE
    for item in arguments.netlist:
        level, path = item.split("=", 1)
        counts = flavor_counts(path)
        cells = sum(counts.values())
        share = 100.0 * counts["SL"] / cells
        ok = share <= SLVT_LIMIT_PCT
        failures += not ok
        print(f"{'pass' if ok else 'FAIL'}  SLVT share of {level}: {share:.1f}% "
              f"({counts['SL']} of {cells} cells, limit {SLVT_LIMIT_PCT:.0f}%)")
        print(f"      LVT share of {level}: {100.0 * counts['L'] / cells:.1f}% ({counts['L']} cells)")

    # IR DROP OF BOTH LEVELS
    if arguments.report:
        total = 0.0
        for item in arguments.report:
            level, path = item.split("=", 1)
            drop = ir_drop(path)
            total += drop
            print(f"      IR drop of {level}: {drop:.2f}%")
        ok = total <= IR_LIMIT_PCT
        failures += not ok
        print(f"{'pass' if ok else 'FAIL'}  IR drop of the levels together: {total:.2f}% "
              f"(limit {IR_LIMIT_PCT:.0f}% per rail)")

    if not arguments.netlist and not arguments.report:
        print("FAIL  nothing to check")
        failures += 1
    print("all checks passed" if failures == 0 else f"{failures} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
