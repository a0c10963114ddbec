# Power and IR drop in the workload's kernel window, from the first bundle of the Sobel
# kernel (its edge at 3,291.5 ns) to the last (4,915.5 ns): 1,625 cycles, 1,568 bundles.
# Run it with --only power,ir and an --out of its own.
include = ["signoff/vla_top_1ghz_lp.limits.toml", "signoff/vla_top_common.toml"]
name = "vla_top-1ghz-lp-kernel"

[power]
from_ns = 3291.0
to_ns = 4916.0
