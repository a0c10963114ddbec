#!/usr/bin/env python3
import argparse
import csv

parser = argparse.ArgumentParser()
parser.add_argument("--tolerance", type=float, required=True, help="ps")
parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "ROUTED", "MODEL"))
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def figures(path):
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        raise SystemExit(f"{path}: no figures")
    return {(row["group"], row["check"]): float(row["ps"]) for row in rows}


CHECKS = {"setup": "setup / max delay", "hold": "hold / min delay"}
lines = []
failures = []
worst = 0.0
for corner, routed_path, model_path in arguments.corner:
    routed = figures(routed_path)
    model = figures(model_path)
    if routed.keys() != model.keys():
        raise SystemExit(f"{corner}: the routed and model figures cover different groups")
    for (group, check), routed_value in routed.items():
        difference = model[(group, check)] - routed_value
        worst = max(worst, abs(difference))
        verdict = "ok" if abs(difference) <= arguments.tolerance else "FAIL"
        if verdict == "FAIL":
            failures.append(f"{corner} {group} {check}: {difference:+.1f} ps")
        lines.append((corner, group, CHECKS[check], f"{routed_value:.1f}", f"{model[(group, check)]:.1f}",
                      f"{difference:+.1f}", verdict))

header = ("Corner", "Group", "Figure", "Routed (ps)", "Model (ps)", "Difference", "")
widths = [max(len(row[column]) for row in lines + [header]) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
with open(arguments.out, "w") as out:
    out.write(rule + "\n")
    out.write("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n")
    out.write(rule + "\n")
    for row in lines:
        out.write("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
    out.write(rule + "\n")
print(open(arguments.out).read(), end="")
print(f"largest difference {worst:.1f} ps against a tolerance of {arguments.tolerance:g} ps")
if failures:
    for failure in failures:
        print(f"beyond tolerance: {failure}")
    raise SystemExit(1)
