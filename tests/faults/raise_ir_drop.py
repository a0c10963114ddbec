#!/usr/bin/env python3
import json
import sys

path, value = sys.argv[1], float(sys.argv[2])
with open(path) as handle:
    report = json.load(handle)
if "ir_drop_pct" not in report["figures"]:
    sys.exit(f"no ir_drop_pct in {path}")

before = report["figures"]["ir_drop_pct"]
report["figures"]["ir_drop_pct"] = value
with open(path, "w") as handle:
    json.dump(report, handle, indent=1)
print(f"ir_drop_pct of {path} raised from {before} to {value}")
