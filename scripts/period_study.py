#!/usr/bin/env python3
import csv
import sys
from pathlib import Path

CHECKS = {"slow": "setup", "fast": "hold"}


def read_rows(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def session(folder, level, mode, corner):
    name = f"{level}.{mode}.{corner}"
    failing = folder / f"{name}.tsv"
    worst = folder / f"{name}.worst.tsv"
    if not failing.is_file() or not worst.is_file():
        print(f"{name}: FAIL, session gave no result")
        return False

    worst_rows = {row["check"]: row for row in read_rows(worst)}
    check = CHECKS[corner]
    other = CHECKS["fast" if corner == "slow" else "slow"]
    if check not in worst_rows or other not in worst_rows:
        print(f"{name}: FAIL, worst path file is incomplete")
        return False
    rows = read_rows(failing)
    failing_count = sum(float(row["slack_ps"]) < 0 for row in rows)

    judged = worst_rows[check]
    print(f"{name}: worst {check} {float(judged['slack_ps']):.1f} ps "
          f"({judged['class']}: {judged['startpoint']} -> {judged['endpoint']}), "
          f"{failing_count} failing endpoints; worst {other} {float(worst_rows[other]['slack_ps']):.1f} ps")

    # Per class: failing endpoints, endpoints listed, and the worst path.
    classes = {}
    for row in rows:
        slack = float(row["slack_ps"])
        entry = classes.setdefault(row["class"], [0, 0, None])
        entry[0] += slack < 0
        entry[1] += 1
        if entry[2] is None or slack < float(entry[2]["slack_ps"]):
            entry[2] = row
    for label, (count, listed, row) in sorted(classes.items(), key=lambda item: float(item[1][2]["slack_ps"])):
        print(f"  {label:<20} {count:6d} {listed:6d} {float(row['slack_ps']):8.1f}  "
              f"{row['startpoint']} -> {row['endpoint']}")
    return True


def main():
    folder = Path(sys.argv[1])
    levels = sys.argv[2:] or ["partition", "top", "flat"]
    passed = True
    for level in levels:
        for mode in ("func", "shift"):
            for corner in ("slow", "fast"):
                passed &= session(folder, level, mode, corner)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
